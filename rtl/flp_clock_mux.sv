// Test clock mux
module flp_clock_mux (
  input  logic select,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  assign clk_out = select ? clk1 : clk0;

endmodule
