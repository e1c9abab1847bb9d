# ECO settings

# Clock gate of the new registers. An ICGx2 took about 77 ps to clock 16
# counter flops spread over its rows (run e3), so a stronger gate keeps
# them inside the window of the existing flops.
set eco_clock_gate_cell ICGx4_ASAP7_75t_SL

# Existing clock gates within this distance, in um, may feed a new gate's
# clock pin. The one whose clock pin arrives nearest the target, in ps at
# SS, is taken. The existing gates' clock pins arrive at 225 to 262 ps and
# their flops at 249 to 303 ps, so a new gate fed at about 250 ps clocks
# its flops near the middle of that window, with the launching flops of
# its data paths, rather than at its early edge. Fed at 255 ps, the ICGx2
# of run e4 clocked its counters at up to 336 ps.
set eco_gate_radius 30.0
set eco_gate_arrival 250.0

# New scan flops on each chain, which keeps the chains within one flop
set eco_flops_per_chain 5

# Filler cells of each threshold voltage, as at the finish of the layout
set eco_filler_cells {}
foreach flavour {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend eco_filler_cells ${kind}_ASAP7_75t_$flavour
  }
}

# Setup repair of the change keeps the logic of the copied cones and their
# pin order. Where it rebuilt cones (107 remap gates in the counters' cones
# of the change on run b1), the sign-off's comparison of the final netlist
# with the RTL left 39 counter bits undecided by its proof.
set eco_setup_repair_options {-skip_pin_swap}

# Setup aim of the new logic on placement estimates. Its long paths read
# 58 ps worse on the extracted routes than on the estimates in run e10,
# and the routed repair does not take up a miss of over 4% of the period.
set eco_place_setup_margin 40

# The nets of the start into ends within this many ps of the hold aim are
# freed for hold repair on the extracted wires
set eco_hold_reach 5.0

# Timing report
set report_path_count 10
