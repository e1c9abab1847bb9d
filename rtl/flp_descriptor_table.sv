// Descriptor table
module flp_descriptor_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Beat lookup
  input  logic        lookup_enable,
  input  logic [6:0]  lookup_address,
  output logic [63:0] lookup_data,

  // Ring access
  input  logic        access_request,
  input  logic        access_write,
  input  logic [6:0]  access_address,
  input  logic [63:0] access_data,
  output logic        access_grant,
  output logic        access_done,
  output logic [63:0] access_read_data,

  // Memory test
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] read_data;

  // Serve the beat first and let the access wait
  assign access_grant   = access_request & ~lookup_enable & ~bist_mode;
  assign memory_enable  = lookup_enable | access_grant;
  assign memory_write   = access_grant & access_write;
  assign memory_address = lookup_enable ? lookup_address : access_address;

  flp_sram_desc u_sram (
    .clk          (clk),
    .reset        (reset),
    .enable       (memory_enable),
    .write        (memory_write),
    .address      (memory_address),
    .write_data   (access_data),
    .read_data    (read_data),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  assign lookup_data      = read_data;
  assign access_read_data = read_data;

  // Finish the access one cycle after its grant
  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_grant;
    end
  end

  // Check the causes of every macro access
  logic macro_enable;

  assign macro_enable = bist_mode ? bist_enable : memory_enable;

  always_ff @(posedge clk) begin
    if (!reset && macro_enable) begin
      assert ((lookup_enable && !bist_mode)
              || (access_request && access_grant && !lookup_enable && !bist_mode)
              || (bist_mode && bist_enable))
        else $error("descriptor memory enabled without a beat, an access or a memory test");
    end
    if (!reset && memory_write) begin
      assert (access_grant && access_write)
        else $error("descriptor memory written outside a granted access");
    end
  end

endmodule
