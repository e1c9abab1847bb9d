// Descriptor memory wrapper
module flp_sram_desc (
  input  logic        clk,
  input  logic        reset,

  // Functional port
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // Memory test port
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

  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;

  // Select the test port in memory test mode
  assign ram_enable     = bist_mode ? bist_enable : enable;
  assign ram_write      = bist_mode ? bist_write : write;
  assign ram_address    = bist_mode ? bist_address : address;
  assign ram_write_data = bist_mode ? {64{bist_data}} : write_data;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (read_data)
  );

  // Compare the word read in the cycle before
  logic read_issued;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= bist_mode & bist_enable & ~bist_write;
    end
  end

  assign mismatch = read_issued & bist_check & (read_data != {64{bist_expect}});

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
