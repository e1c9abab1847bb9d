// Ring reset synchronizer clocked straight from ring_clk, with no test clock mux
module ribble_flp (core_clk, ring_clk, ring_rst_n, test_mode, mask_n);
  input core_clk;
  input ring_clk;
  input ring_rst_n;
  input test_mode;
  output mask_n;
  wire stage1_n;

  DFFASRHQNx1_ASAP7_75t_R \u_ring_reset.stage1$_DFF_PN0_ (
    .CLK(ring_clk),
    .D(ring_rst_n),
    .RESETN(ring_rst_n),
    .SETN(1'b1),
    .QN(stage1_n)
  );
  INVx1_ASAP7_75t_R out_inverter (
    .A(stage1_n),
    .Y(mask_n)
  );
endmodule
