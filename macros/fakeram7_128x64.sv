// Simulation model of fakeram7_128x64
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];
  logic [63:0] stuck_one;

  // Give bit 0 of one instance a stuck-at-1 fault with +stuck_desc=N
  initial begin
    int unsigned index;
    int unsigned faulty;
    index = flp_sram_fault_pkg::claim_desc();
    stuck_one = '0;
    if ($value$plusargs("stuck_desc=%d", faulty) && faulty == index) begin
      stuck_one = 64'd1;
    end
  end

  // One-cycle registered read; a write leaves the output unchanged
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in | stuck_one | 64'(flp_sram_fault_pkg::every_instance);
      end else begin
        rd_out <= memory[addr_in] | stuck_one | 64'(flp_sram_fault_pkg::every_instance);
      end
    end
  end

endmodule
