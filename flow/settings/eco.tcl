# ECO settings

# Clock gate of the new registers, the size of the error counters' gates
set eco_clock_gate_cell ICGx2_ASAP7_75t_SL

# Existing clock gates within this distance, in um, may feed a new gate's
# clock pin. The one whose clock pin arrives nearest the target, in ps at
# SS, is taken. The existing gates' clock pins arrive at 225 to 262 ps and
# their flops at 249 to 303 ps, so a new gate fed at about 255 ps clocks
# its flops near the middle of that window, with the launching flops of
# its data paths, rather than at its early edge.
set eco_gate_radius 30.0
set eco_gate_arrival 255.0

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
