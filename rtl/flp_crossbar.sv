// Byte crossbar
module flp_crossbar #(
  parameter int WINDOW = 32
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Selects from crossbar control
  input  logic [8*(48+WINDOW)-1:0]       select_window,
  input  logic [64*$clog2(WINDOW)-1:0]   select_source,
  input  logic [63:0]                    select_byte_valid,
  input  logic [3:0]                     select_lane_valid,
  input  logic [7:0]                     select_lane_queue,
  input  logic [31:0]                    select_lane_action,
  input  logic [31:0]                    select_lane_offset,

  // Lanes to the queues
  output logic [3:0]                     lane_valid,
  output logic [7:0]                     lane_queue,
  output logic [31:0]                    lane_action,
  output logic [31:0]                    lane_offset,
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

      assign picked[8*(16*k+b) +: 8] = chosen & {8{select_byte_valid[16*k+b]}};
    end
  end

  // Lane register
  logic lane_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 4'd0;
    end else begin
      lane_valid <= select_lane_valid;
    end
  end

  flp_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (|select_lane_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_queue  <= select_lane_queue;
    lane_action <= select_lane_action;
    lane_offset <= select_lane_offset;
    lane_data   <= picked;
  end

endmodule
