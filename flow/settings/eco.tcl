# ECO settings

# Clock gate of the new registers, the size of the error counters' gates
set eco_clock_gate_cell ICGx2_ASAP7_75t_SL

# Existing clock gates within this distance, in um, may feed a new gate's
# clock pin. The earliest of them is taken, so that the new registers land
# inside the arrival window of the others.
set eco_gate_radius 30.0

# New scan flops on each chain, which keeps the chains within one flop
set eco_flops_per_chain 5

# Filler cells of each threshold voltage, as at the finish of the layout
set eco_filler_cells {}
foreach flavour {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend eco_filler_cells ${kind}_ASAP7_75t_$flavour
  }
}

# Timing report
set report_path_count 10
