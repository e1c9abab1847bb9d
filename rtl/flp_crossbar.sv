// Byte crossbar
module flp_crossbar #(
  parameter int WINDOW = 32
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Selects and records from crossbar control
  input  logic [8*(48+WINDOW)-1:0]       select_window,
  input  logic [64*$clog2(WINDOW)-1:0]   select_source,
  input  logic [11:0]                    select_record_valid,
  input  logic [12*27-1:0]               select_record,

  // Lanes and records to the queues
  output logic [11:0]                    record_valid,
  output logic [12*27-1:0]               record,
  output logic [511:0]                   lane_data
);

  localparam int INDEX_BITS = $clog2(WINDOW);

  // Pick each output byte from its lane's window
  logic [511:0] picked;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar b = 0; b < 16; b++) begin : g_byte
      logic [INDEX_BITS-1:0] source;
      logic [7:0]            chosen;

      assign source = select_source[INDEX_BITS*(16*k+b) +: INDEX_BITS];

      always_comb begin
        chosen = 8'd0;
        for (int i = 0; i < WINDOW; i++) begin
          chosen = chosen | (select_window[8*(16*k+i) +: 8] & {8{source == INDEX_BITS'(i)}});
        end
      end

      assign picked[8*(16*k+b) +: 8] = chosen;
    end
  end

  // Lane registers
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 12'd0;
    end else begin
      record_valid <= select_record_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_register
    logic            lane_clk;
    logic [3*27-1:0] held_record;
    logic [127:0]    held_data;

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (|select_record_valid[3*k +: 3]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      held_record <= select_record[3*27*k +: 3*27];
      held_data   <= picked[128*k +: 128];
    end

    assign record[3*27*k +: 3*27]  = held_record;
    assign lane_data[128*k +: 128] = held_data;
  end

endmodule
