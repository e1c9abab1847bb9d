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
  // synchronous too. Only output valids use the asynchronous mask.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign mask_n = stage2;
  assign reset  = ~stage4;

endmodule
