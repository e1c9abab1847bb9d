// Two scan chains, the second behind a clock gate that shifting leaves shut
module scan_bad (core_clk, core_rst_n, ring_rst_n, test_mode, scan_en, scan_in, scan_out, d, q);
  input core_clk;
  input core_rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  output q;
  wire flop_0_qn;
  wire flop_0_inverted;
  wire flop_1_qn;
  wire flop_2_qn;
  wire flop_3_qn;
  wire shut_clk;

  SDFHx1_ASAP7_75t_R flop_0 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(flop_0_qn));
  INVx1_ASAP7_75t_R link_0 (.A(flop_0_qn), .Y(flop_0_inverted));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(flop_0_inverted), .QN(flop_1_qn));
  BUFx2_ASAP7_75t_R out_0 (.A(flop_1_qn), .Y(scan_out[0]));

  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(1'b0), .SE(1'b0), .GCLK(shut_clk));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(shut_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(flop_2_qn));
  SDFHx1_ASAP7_75t_R flop_3 (.CLK(shut_clk), .D(d), .SE(scan_en), .SI(flop_2_qn), .QN(flop_3_qn));
  assign scan_out[1] = flop_3_qn;
  assign q = flop_1_qn;
endmodule
