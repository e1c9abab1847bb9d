// Reset synchronizer
module flp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic mask_n,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The logic's reset comes two flops later, so that its assertion is
  // synchronous too
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // Keep the mask closed until the logic's reset has ended. After a pulse
  // inside one period, stage2 rises at the edge at which stage4 falls, so
  // the mask alone would open a cycle before the logic is cleared.
  assign mask_n = stage2 & stage4;
  assign reset  = ~stage4;

endmodule
