// Control outputs after reset, with q2_valid on a flop that no reset reaches
module ribble_flp (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic beat_valid,
  output logic q0_valid,
  output logic q1_valid,
  output logic q2_valid,
  output logic q3_valid,
  output logic ring_out_valid,
  output logic bist_done,
  output logic bist_fail
);

  logic core_held;
  logic ring_held;
  logic stray;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_held <= 1'b0;
    end else begin
      core_held <= beat_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_held <= 1'b0;
    end else begin
      ring_held <= beat_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stray <= stray | beat_valid;
  end

  assign q0_valid = core_held;
  assign q1_valid = core_held;
  assign q2_valid = stray;
  assign q3_valid = core_held;
  assign ring_out_valid = ring_held;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;

endmodule
