// Netlist of equivalence_case with its scan chain
module equivalence_case (core_clk, ring_clk, scan_en, scan_in, scan_out, a, b, core_q, ring_q);
  input core_clk;
  input ring_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input a;
  input b;
  output core_q;
  output ring_q;
  wire core_d;
  wire ring_d;

  NAND2xp5_ASAP7_75t_R core_gate (.A(a), .B(b), .Y(core_d));
  NOR2xp33_ASAP7_75t_R ring_gate (.A(a), .B(b), .Y(ring_d));
  SDFHx1_ASAP7_75t_R core_flop (.CLK(core_clk), .D(core_d), .SE(scan_en), .SI(scan_in[0]), .QN(core_q));
  SDFHx1_ASAP7_75t_R ring_flop (.CLK(ring_clk), .D(ring_d), .SE(scan_en), .SI(core_q), .QN(ring_q));
  assign scan_out[0] = ring_q;
endmodule
