# Tools of the flow

SYNTHESIS := gatesyn
PNR := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis runs its own Tcl script
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTHESIS) $(SYNTH_SCRIPT)

# Layout runs OpenROAD scripts, with the router's own commands in a hook
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Files whose change reruns the steps that use them
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
PNR_TOOL_FILES := tools/tools.mk $(PNR_HOOKS)

# Router steps of its own after detailed routing and at the end
PNR_ROUTE_HOOKS := tools/route_hooks.tcl
PNR_FINISH_HOOKS := tools/finish_hooks.tcl
