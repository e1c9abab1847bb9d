# Synthesis with its inner stages, as hints for the equivalence check

# Keep the stages of the flow's own synthesis. They guide the checker and
# leave the netlist unchanged, which the check confirms.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::env(EQUIVALENCE_STAGES) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
