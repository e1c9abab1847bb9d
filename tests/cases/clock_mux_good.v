// Ring reset synchronizer behind the test clock mux, as synthesis builds it
module ribble_flp (core_clk, ring_clk, ring_rst_n, test_mode, mask_n);
  input core_clk;
  input ring_clk;
  input ring_rst_n;
  input test_mode;
  output mask_n;
  wire test_mode_n;
  wire ring_clock;
  wire ring_clock_buffered;
  wire stage1_n;

  INVx1_ASAP7_75t_R mux_select_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );
  OA222x2_ASAP7_75t_R mux (
    .A1(test_mode_n),
    .A2(core_clk),
    .B1(test_mode),
    .B2(ring_clk),
    .C1(core_clk),
    .C2(ring_clk),
    .Y(ring_clock)
  );
  BUFx12f_ASAP7_75t_R tree_buffer (
    .A(ring_clock),
    .Y(ring_clock_buffered)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_ring_reset.stage1$_DFF_PN0_ (
    .CLK(ring_clock_buffered),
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
