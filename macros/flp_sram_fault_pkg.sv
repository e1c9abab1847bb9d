// Memory fault injection for simulation
package flp_sram_fault_pkg;

  int unsigned desc_claimed = 0;
  int unsigned bank_claimed = 0;

  // Set by the bench to give bit 0 of every instance a stuck-at-1 fault
  bit every_instance = 1'b0;

  // Number the instances of each memory as they start
  function automatic int unsigned claim_desc();
    claim_desc = desc_claimed;
    desc_claimed = desc_claimed + 1;
  endfunction

  function automatic int unsigned claim_bank();
    claim_bank = bank_claimed;
    bank_claimed = bank_claimed + 1;
  endfunction

endpackage
