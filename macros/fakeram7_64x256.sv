// Simulation model of fakeram7_64x256
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [255:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [255:0] memory [0:63];
  logic [255:0] stuck_one;

  // Give bit 0 of one instance a stuck-at-1 fault with +stuck_bank=N
  initial begin
    int unsigned index;
    int unsigned faulty;
    index = flp_sram_fault_pkg::claim_bank();
    stuck_one = '0;
    if ($value$plusargs("stuck_bank=%d", faulty) && faulty == index) begin
      stuck_one = 256'd1;
    end
  end

  // One-cycle registered read; a write leaves the output unchanged
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in | stuck_one | 256'(flp_sram_fault_pkg::every_instance);
      end else begin
        rd_out <= memory[addr_in] | stuck_one | 256'(flp_sram_fault_pkg::every_instance);
      end
    end
  end

endmodule
