// Netlist over the SLVT limit, with most flops on the bare clock
module cells_bad (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire gated_buffered;
  wire clk_buffered;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  BUFx2_ASAP7_75t_SL gate_buffer (.A(gated), .Y(gated_buffered));
  INVx1_ASAP7_75t_SL clock_inverter (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_SL flop_0 (.CLK(gated_buffered), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_SL flop_1 (.CLK(clk_buffered), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(d[2]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(d[3]), .SE(1'b0), .SI(1'b0), .QN(q[3]));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
