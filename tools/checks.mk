# Tool commands of the project's own checks

# Synthesis again with its inner stages kept, as hints for the equivalence
# check. Its netlist must equal the flow's.
EQUIVALENCE_STAGES_RUN = DONT_USE_CELLS='$(SYNTH_DONT_USE)' RESULTS_DIR=$(EQUIVALENCE_STAGES_DIR) \
  REPORTS_DIR=$(EQUIVALENCE_STAGES_DIR) EQUIVALENCE_STAGES=$(EQUIVALENCE_STAGES_DIR)/stages \
  THREADS=$(CHECK_THREADS) $(SYNTHESIS) tools/synth_stages.tcl

# Equivalence: a reference written from the RTL without the scan outputs,
# then the proof of the job that scripts/check_equivalence.py fills in
EQUIVALENCE_REFERENCE_RUN = $(SYNTHESIS) ref --top $(EQUIVALENCE_TOP) \
  $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) \
  --findings {inputs}/findings.txt -o {inputs}/reference.v $(EQUIVALENCE_RTL)
EQUIVALENCE_RUN = $(EQUIVALENCE) --config
EQUIVALENCE_PASS = EQUIVALENT
EQUIVALENCE_JOB := tools/equivalence_job.yaml

# Simulation in four states without cell delays. The scripts fill in the
# fields in braces and add the testbench's plusargs.
SIM_RUN = $(SIMULATOR) sim --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps -f {files} --top {top}

# A netlist from a random start, as the hardware powers up, for the
# testbench runs that a four-state start would stop at the first unknown
SIM_RANDOM_START = --two-state=random:{seed} --two-state-module {module}

# Switching activity of one instance, as SAIF, from a time in ticks of the
# simulation's precision (ps) to the end
SIM_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {start_ps}
