// Design of the equivalence check's test
module equivalence_case (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       scan_en,
  input  logic [0:0] scan_in,
  output logic [0:0] scan_out,
  input  logic       a,
  input  logic       b,
  output logic       core_q,
  output logic       ring_q
);

  always_ff @(posedge core_clk) begin
    core_q <= a & b;
  end

  always_ff @(posedge ring_clk) begin
    ring_q <= a | b;
  end

  assign scan_out = 1'b0;

endmodule
