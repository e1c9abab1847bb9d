# Project checks of netlists and layouts

include tools/checks.mk

CHECKS_DIR = build/checks
CHECK_THREADS = 4
CHECK_LOG_DIR = $(CHECKS_DIR)/logs

# The netlist and database to check, the final ones unless given
CHECK_NETLIST ?= $(RESULTS_DIR)/final.v
CHECK_DATABASE ?= $(RESULTS_DIR)/final.odb
CHECK_STAGE = $(basename $(notdir $(CHECK_NETLIST)))
EXTRACTED_SPEF = $(CHECKS_DIR)/parasitics/$(basename $(notdir $(CHECK_DATABASE))).spef
CHECK_SPEF ?= $(EXTRACTED_SPEF)

.PHONY: checks test_checks_final check_equivalence check_equivalence_place test_checks_equivalence \
  check_cells test_checks_cells check_scan_shift test_checks_scan_shift check_reset_x \
  check_reset_x_rtl test_checks_reset_x check_bist test_checks_bist check_clock test_checks_clock \
  check_power test_checks_power check_collisions test_check_collisions check_reset_mask \
  test_checks_reset_mask

# Every check of the final netlist and database, one at a time
checks: check_equivalence check_scan_shift check_reset_x_rtl check_reset_x check_cells check_clock \
  check_power check_bist check_reset_mask

# The checks' own tests. Those of the clock and memory test need the final
# layout and take minutes.
test_checks: test_checks_equivalence test_checks_cells test_checks_scan_shift test_checks_reset_x \
  test_checks_power
test_checks_final: test_checks_clock test_checks_bist test_checks_reset_mask

$(CHECK_LOG_DIR):
	mkdir -p $$(readlink -m $(CHECK_LOG_DIR))

# Run-time copies of the kit's cell models for every Vt flavour, which
# the kit gives for RVT alone, with empty fill, decap and tap cells
KIT_MODEL_DIR = $(CHECKS_DIR)/models
KIT_MODEL_SOURCES = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
KIT_MODELS = $(foreach vt,R L SL,$(patsubst %.v,$(KIT_MODEL_DIR)/%_$(vt).v,$(notdir $(KIT_MODEL_SOURCES))))
MACRO_MODELS = macros/flp_sram_fault_pkg.sv macros/fakeram7_128x64.sv macros/fakeram7_64x256.sv
NETLIST_MODELS = $(MACRO_MODELS) $(KIT_MODELS)

$(KIT_MODEL_DIR)/stamp:
	mkdir -p $$(readlink -m $(KIT_MODEL_DIR))
	for model in $(KIT_MODEL_SOURCES); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(KIT_MODEL_DIR)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	touch $@

# Equivalence of a netlist with the RTL, with scan shift held off
EQUIVALENCE_TOP = $(DESIGN)
EQUIVALENCE_RTL = $(RTL_FILES)
EQUIVALENCE_LIBS = $(LIB_FILES) $(MACRO_LIB_FILES)
EQUIVALENCE_REMOVED_PORTS = scan_out
EQUIVALENCE_CLOCKS = core_clk ring_clk
EQUIVALENCE_HELD = scan_en=0
EQUIVALENCE_BUDGET = 3600
EQUIVALENCE_STAGES_DIR = $(CHECKS_DIR)/stages
equivalence_check = $(PYTHON_EXE) scripts/check_equivalence.py --netlist $(1) $(2) \
  --work $(CHECKS_DIR)/equivalence/$(basename $(notdir $(1))) --top $(EQUIVALENCE_TOP) \
  $(addprefix --clock ,$(EQUIVALENCE_CLOCKS)) $(addprefix --constant ,$(EQUIVALENCE_HELD)) \
  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --liberty $(EQUIVALENCE_LIBS) \
  --budget $(EQUIVALENCE_BUDGET) --threads $(CHECK_THREADS) --job-template $(EQUIVALENCE_JOB) \
  --reference-command '$(EQUIVALENCE_REFERENCE_RUN)' --check-command '$(EQUIVALENCE_RUN)' \
  --pass-verdict $(EQUIVALENCE_PASS) \
  2>&1 | tee $(CHECK_LOG_DIR)/equivalence_$(basename $(notdir $(1))).log

# Synthesize again with the stages kept, and make sure that the netlist is
# the flow's
$(EQUIVALENCE_STAGES_DIR)/stamp: $(RESULTS_DIR)/synth.v | $(CHECK_LOG_DIR)
	rm -rf $$(readlink -m $(EQUIVALENCE_STAGES_DIR))
	mkdir -p $$(readlink -m $(EQUIVALENCE_STAGES_DIR))
	$(EQUIVALENCE_STAGES_RUN) > $(CHECK_LOG_DIR)/equivalence_stages.log 2>&1
	cmp $(EQUIVALENCE_STAGES_DIR)/synth.v $(RESULTS_DIR)/synth.v || \
	  { echo "equivalence: FAIL, the synthesis with stages gave another netlist than $(RESULTS_DIR)/synth.v"; exit 1; }
	touch $@

check_equivalence: $(EQUIVALENCE_STAGES_DIR)/stamp | $(CHECK_LOG_DIR)
	@$(call equivalence_check,$(CHECK_NETLIST),--hints $(EQUIVALENCE_STAGES_DIR)/stages)

# The last netlist that CI builds, through global placement
check_equivalence_place: $(EQUIVALENCE_STAGES_DIR)/stamp | $(CHECK_LOG_DIR)
	@$(call equivalence_check,$(RESULTS_DIR)/4_place.v,--hints $(EQUIVALENCE_STAGES_DIR)/stages)

# See the proof pass the right netlist and fail one with a wrong gate
test_checks_equivalence: EQUIVALENCE_TOP = equivalence_case
test_checks_equivalence: EQUIVALENCE_RTL = tests/cases/equivalence_case.sv
test_checks_equivalence: EQUIVALENCE_BUDGET = 300
test_checks_equivalence: | $(CHECK_LOG_DIR)
	@$(call equivalence_check,tests/cases/equivalence_good.v,)
	@! $(call equivalence_check,tests/cases/equivalence_bad.v,)
	grep -q "equivalence: FAIL, .* is not proven equal" $(CHECK_LOG_DIR)/equivalence_equivalence_bad.log

# Vt share and clock gating of a netlist
GATED_LIMIT = 92
cells_check = $(PYTHON_EXE) scripts/check_cells.py $(1) --top $(2) --slvt-limit $(SLVT_LIMIT) \
  --gated-limit $(GATED_LIMIT) --list $(CHECKS_DIR)/cells_$(basename $(notdir $(1)))_ungated.txt \
  2>&1 | tee $(CHECK_LOG_DIR)/cells_$(basename $(notdir $(1))).log

check_cells: | $(CHECK_LOG_DIR)
	@$(call cells_check,$(CHECK_NETLIST),$(DESIGN))

test_checks_cells: | $(CHECK_LOG_DIR)
	@! $(call cells_check,tests/cases/cells_bad.v,cells_bad)
	grep -q "cells: FAIL, SLVT" $(CHECK_LOG_DIR)/cells_cells_bad.log
	grep -q "cells: FAIL, .* behind clock gates" $(CHECK_LOG_DIR)/cells_cells_bad.log

# Shift a pattern through every scan chain of a netlist
SCAN_CHAINS = 16
scan_check = $(PYTHON_EXE) scripts/check_scan_shift.py $(1) --top $(2) --chains $(3) \
  --work $(CHECKS_DIR)/scan/$(basename $(notdir $(1))) --models $(NETLIST_MODELS) \
  --sim-command '$(SIM_RUN)' 2>&1 | tee $(CHECK_LOG_DIR)/scan_$(basename $(notdir $(1))).log

check_scan_shift: $(KIT_MODEL_DIR)/stamp | $(CHECK_LOG_DIR)
	@$(call scan_check,$(CHECK_NETLIST),$(DESIGN),$(SCAN_CHAINS))

# See the shift fail through a clock gate that shifting leaves shut
test_checks_scan_shift: $(KIT_MODEL_DIR)/stamp | $(CHECK_LOG_DIR)
	@! $(call scan_check,tests/cases/scan_bad.v,scan_bad,2)
	grep -q "scan: FAIL, shift mismatches" $(CHECK_LOG_DIR)/scan_scan_bad.log

# Four-state reset of the RTL and of a netlist: no control output unknown
RESET_CONTROLS = q0_valid q1_valid q2_valid q3_valid ring_out_valid bist_done bist_fail
RTL_MODELS = $(MACRO_MODELS) sim/ICGx1_ASAP7_75t_R.sv
reset_check = $(PYTHON_EXE) scripts/check_reset_x.py --sources $(1) --ports-from $(2) --top $(3) \
  --control $(RESET_CONTROLS) --work $(CHECKS_DIR)/reset/$(4) --sim-command '$(SIM_RUN)' \
  2>&1 | tee $(CHECK_LOG_DIR)/reset_$(4).log

check_reset_x_rtl: | $(CHECK_LOG_DIR)
	@$(call reset_check,$(RTL_MODELS) $(RTL_FILES),rtl/$(DESIGN).sv,$(DESIGN),rtl)

check_reset_x: $(KIT_MODEL_DIR)/stamp | $(CHECK_LOG_DIR)
	@$(call reset_check,$(NETLIST_MODELS) $(CHECK_NETLIST),$(CHECK_NETLIST),$(DESIGN),$(CHECK_STAGE))

test_checks_reset_x: | $(CHECK_LOG_DIR)
	@! $(call reset_check,tests/cases/reset_x_bad.sv,tests/cases/reset_x_bad.sv,ribble_flp,reset_x_bad)
	grep -q "reset: q2_valid is x" $(CHECK_LOG_DIR)/reset_reset_x_bad.log

# Ring accesses that meet error counts and drops in the configuration unit,
# in its own testbench on the RTL
COLLISIONS_DIR = $(BUILD_DIR)/checks/collisions
COLLISIONS_MODELS = sim/ICGx1_ASAP7_75t_R.sv rtl/flp_sync.sv rtl/flp_clock_gate.sv
COLLISIONS_BENCH = tb/flp_config_collisions_tb.sv
collisions_check = $(PYTHON_EXE) scripts/check_collisions.py \
  --sources $(COLLISIONS_MODELS) $(1) $(COLLISIONS_BENCH) --top flp_config_collisions_tb \
  --work $(COLLISIONS_DIR)/$(2) --sim-command '$(SIM_RUN)' 2>&1 | tee $(COLLISIONS_DIR)/collisions_$(2).log

# CI may run the test and its own test side by side, so each takes two
# threads
check_collisions test_check_collisions: CHECK_THREADS = 2

$(COLLISIONS_DIR):
	mkdir -p $$(readlink -m $(COLLISIONS_DIR))

check_collisions: | $(COLLISIONS_DIR)
	@$(call collisions_check,rtl/flp_config.sv,rtl)

# See the test fail on copies of the unit in which a clear wins over a drop
# of its own cycle, and in which a counter clear loses its cycle's errors
COLLISIONS_FLAG_PATCH = s/(overflow_flags & ~overflow_clear) | overflow;/(overflow_flags | overflow) \& ~overflow_clear;/
COLLISIONS_COUNTER_PATCH = s/(clear ? 17'd0 : {1'b0, count}) +/clear ? 17'd0 : {1'b0, count} +/

test_check_collisions: | $(COLLISIONS_DIR)
	mkdir -p $$(readlink -m $(COLLISIONS_DIR)/broken_flag) $$(readlink -m $(COLLISIONS_DIR)/broken_counter)
	sed "$(COLLISIONS_FLAG_PATCH)" rtl/flp_config.sv > $(COLLISIONS_DIR)/broken_flag/flp_config.sv
	! cmp -s rtl/flp_config.sv $(COLLISIONS_DIR)/broken_flag/flp_config.sv
	sed "$(COLLISIONS_COUNTER_PATCH)" rtl/flp_config.sv > $(COLLISIONS_DIR)/broken_counter/flp_config.sv
	! cmp -s rtl/flp_config.sv $(COLLISIONS_DIR)/broken_counter/flp_config.sv
	@! $(call collisions_check,$(COLLISIONS_DIR)/broken_flag/flp_config.sv,broken_flag)
	grep -q "^COLLISIONS FAIL [0-9]* mismatches" $(COLLISIONS_DIR)/broken_flag/simulation.log
	grep -q "MISMATCH STATUS write of 1 to queue 1, queue 1 drops, event in the execute cycle" \
	  $(COLLISIONS_DIR)/broken_flag/simulation.log
	@! $(call collisions_check,$(COLLISIONS_DIR)/broken_counter/flp_config.sv,broken_counter)
	grep -q "^COLLISIONS FAIL [0-9]* mismatches" $(COLLISIONS_DIR)/broken_counter/simulation.log
	grep -q "MISMATCH DESC_ERRORS write, 3 descriptor errors, event in the execute cycle" \
	  $(COLLISIONS_DIR)/broken_counter/simulation.log

# The testbench's memory test on a netlist, from a random start
BENCH_SOURCES = model/flp_model_pkg.sv tb/ribble_flp_tb.sv
SIM_SEED = 1
bench_check = $(PYTHON_EXE) scripts/check_netlist_bench.py $(1) --top $(DESIGN) --bench-top ribble_flp_tb \
  --models $(NETLIST_MODELS) --bench $(BENCH_SOURCES) --plusargs '$(2)' $(3) --seed $(SIM_SEED) \
  --work $(CHECKS_DIR)/bench/$(4) --sim-command '$(SIM_RUN)' --random-start '$(SIM_RANDOM_START)' \
  2>&1 | tee $(CHECK_LOG_DIR)/bench_$(4).log

check_bist: $(KIT_MODEL_DIR)/stamp | $(CHECK_LOG_DIR)
	@$(call bench_check,$(CHECK_NETLIST),+test=bist +period_ns=1.0,,bist_$(CHECK_STAGE))

# See the memory test fail with a stuck bit in one bank that the run does
# not expect
test_checks_bist: $(KIT_MODEL_DIR)/stamp | $(CHECK_LOG_DIR)
	@! $(call bench_check,$(CHECK_NETLIST),+test=bist +period_ns=1.0,--plusargs-file tests/cases/bist_bad_plusargs.txt,bist_bad)
	grep -q "bench: FAIL" $(CHECK_LOG_DIR)/bench_bist_bad.log

# Parasitics of the routed database, for the clock and power checks, unless
# CHECK_SPEF names others
$(EXTRACTED_SPEF): THREADS = $(CHECK_THREADS)
$(EXTRACTED_SPEF): $(CHECK_DATABASE) | $(CHECK_LOG_DIR)
	mkdir -p $$(readlink -m $(dir $(EXTRACTED_SPEF)))
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$(EXTRACTED_SPEF) $(PNR_RUN) scripts/extract_parasitics.tcl \
	  2>&1 | tee $(CHECK_LOG_DIR)/extract_$(basename $(notdir $(CHECK_DATABASE))).log

# Clock insertion delay and skew at the slow corner
CLOCK_INSERTION_LIMIT = 350
CLOCK_SKEW_LIMIT = 80
CLOCK_SDC = constraints/$(DESIGN).func.sdc
clock_check = CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$(CHECK_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
  CLOCK_MACRO_CLOCK=core_clk CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_REPORT=$(CHECKS_DIR)/clock_$(1)_arrivals.txt CLOCK_HOOK=$(2) $(PNR_RUN) scripts/check_clock.tcl \
  2>&1 | tee $(CHECK_LOG_DIR)/clock_$(1).log

check_clock: THREADS = $(CHECK_THREADS)
check_clock: $(CHECK_SPEF) | $(CHECK_LOG_DIR)
	@$(call clock_check,$(basename $(notdir $(CHECK_DATABASE))),)

# See the check fail once one clock buffer is 300 ps slower
test_checks_clock: THREADS = $(CHECK_THREADS)
test_checks_clock: $(CHECK_SPEF) | $(CHECK_LOG_DIR)
	@! $(call clock_check,bad,tests/cases/check_clock_bad.tcl)
	grep -q "clock: FAIL  core_clk skew" $(CHECK_LOG_DIR)/clock_bad.log

# The reset pins' bound through the asynchronous stages of their
# synchronizers, which the timer skips unless told, to every register and
# port that the masks reach
MASK_SDC = constraints/$(DESIGN).func.sdc
MASK_BOUND = 1000
reset_mask_check = CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$(CHECK_SPEF) MASK_SDC=$(MASK_SDC) MASK_BOUND=$(MASK_BOUND) \
  MASK_REPORT=$(CHECKS_DIR)/reset_mask_$(1).txt MASK_HOOK=$(2) $(PNR_RUN) scripts/check_reset_mask.tcl \
  2>&1 | tee $(CHECK_LOG_DIR)/reset_mask_$(1).log

check_reset_mask: THREADS = $(CHECK_THREADS)
check_reset_mask: $(CHECK_SPEF) | $(CHECK_LOG_DIR)
	@$(call reset_mask_check,$(basename $(notdir $(CHECK_DATABASE))),)

# See the check fail once the ring reset's bound is 50 ps
test_checks_reset_mask: THREADS = $(CHECK_THREADS)
test_checks_reset_mask: $(CHECK_SPEF) | $(CHECK_LOG_DIR)
	@! $(call reset_mask_check,bad,tests/cases/check_reset_mask_bad.tcl)
	grep -q "reset_mask: FAIL  ring_rst_n" $(CHECK_LOG_DIR)/reset_mask_bad.log
	grep -q "reset_mask: pass  core_rst_n" $(CHECK_LOG_DIR)/reset_mask_bad.log

# Idle and quarter-load power against full load, from the testbench's
# activity on the netlist and the parasitics of the routed database. The
# limits hold at the slow corner, where leakage is highest. The typical
# corner is reported beside it and not judged.
IDLE_POWER_LIMIT = 15
QUARTER_POWER_LIMIT = 40
POWER_LIB_FILES = $(LIB_FILES)
POWER_TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
export POWER_LIB_FILES POWER_TYPICAL_LIB_FILES
power_check = $(PYTHON_EXE) scripts/check_power.py --work $(CHECKS_DIR)/power/$(CHECK_STAGE) \
  --idle-limit $(IDLE_POWER_LIMIT) --quarter-limit $(QUARTER_POWER_LIMIT) $(1) \
  2>&1 | tee $(CHECK_LOG_DIR)/power_$(2).log

check_power: THREADS = $(CHECK_THREADS)
check_power: $(KIT_MODEL_DIR)/stamp $(CHECK_SPEF) | $(CHECK_LOG_DIR)
	@$(call power_check,--netlist $(CHECK_NETLIST) --top $(DESIGN) --rtl $(RTL_MODELS) $(RTL_FILES) \
	  --models $(NETLIST_MODELS) --bench $(BENCH_SOURCES) --seed $(SIM_SEED) --sim-command '$(SIM_RUN)' \
	  --random-start '$(SIM_RANDOM_START)' --activity '$(SIM_ACTIVITY)' --power-command '$(PNR_RUN)' \
	  --database $(CHECK_DATABASE) --spef $(CHECK_SPEF) --sdc $(CLOCK_SDC),$(CHECK_STAGE))

# See the judgement fail on reports whose idle and quarter-load power are
# over their limits, and on reports whose idle power is over its limit at
# the slow corner alone
test_checks_power: | $(CHECK_LOG_DIR)
	@! $(call power_check,--reports tests/cases/power_bad,bad)
	grep -q "power: FAIL, idle" $(CHECK_LOG_DIR)/power_bad.log
	@! $(call power_check,--reports tests/cases/power_slow_bad,slow_bad)
	grep -q "power: FAIL, idle standard-cell power at the slow corner" $(CHECK_LOG_DIR)/power_slow_bad.log
	grep -q "power: pass, quarter" $(CHECK_LOG_DIR)/power_slow_bad.log
	grep -q "power: typical corner, idle 10.5%" $(CHECK_LOG_DIR)/power_slow_bad.log
