# Ribble-FLP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

DESIGN := ribble_flp
THREADS := 8

include tools/tools.mk
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

LIB_FILES := $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_LIB_FILES := $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
MACRO_LIB_FILES := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF_FILES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEF_FILES := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TAP_CELL := TAPCELL_ASAP7_75t_R
GDS_FILES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Flops must have a scan twin, so synthesis maps to DFFHQN and never DFFHQx4
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*

# From the clock tree on, the clock gates may be sized to drive their
# registers
CTS_DONT_USE := $(filter-out ICG*,$(PNR_DONT_USE))

# Design
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
WINDOW ?=
FLOW_SDC ?= constraints/$(DESIGN).flow.sdc
SDC_HELPER_DIR := /opt/signoff
SLVT_LIMIT := 28

# Build folders
BUILD_DIR ?= build/$(DESIGN)
RESULTS_DIR := $(BUILD_DIR)
REPORTS_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

export DESIGN THREADS PLATFORM_DIR LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES TECH_LEF SC_LEF_FILES \
  MACRO_LEF_FILES TAP_CELL RTL_FILES WINDOW FLOW_SDC SDC_HELPER_DIR RESULTS_DIR REPORTS_DIR PNR_HOOKS \
  PNR_ROUTE_HOOKS PNR_FINISH_HOOKS
export QT_QPA_PLATFORM := offscreen

# Stage inputs
# The flow SDC and the files that it sources, which the flow alone reads
SDC_FILES := $(FLOW_SDC) $(addprefix $(dir $(FLOW_SDC)),$(shell sed -n \
  's/^source \[file join \$$here \([^]]*\)\]$$/\1/p' $(FLOW_SDC)))
SETUP_FILES := flow/setup.tcl flow/settings/floorplan.tcl $(SDC_FILES) $(PNR_TOOL_FILES)
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES) scripts/count_cells.tcl
FLOORPLAN_INPUTS := $(SETUP_FILES) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan.tcl flow/settings/scan.tcl
PDN_INPUTS := $(SETUP_FILES) flow/pdn.tcl flow/settings/pdn.tcl
PLACE_INPUTS := $(SETUP_FILES) flow/place.tcl flow/scan.tcl flow/settings/scan.tcl \
  flow/settings/place.tcl flow/picture.tcl
CTS_INPUTS := $(SETUP_FILES) flow/cts.tcl flow/settings/cts.tcl flow/report.tcl flow/macro_clocks.tcl
GROUTE_INPUTS := $(SETUP_FILES) flow/groute.tcl flow/settings/route.tcl flow/report.tcl \
  flow/settings/cts.tcl flow/macro_clocks.tcl
ROUTE_INPUTS := $(SETUP_FILES) flow/route.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/report.tcl \
  $(PNR_ROUTE_HOOKS)
FINAL_INPUTS := $(SETUP_FILES) flow/finish.tcl flow/settings/finish.tcl flow/report.tcl \
  flow/route_picture.tcl scripts/gds_merge.py $(PNR_FINISH_HOOKS)

# Name each stage by the content of its inputs and settings, chained to the
# stage before, so that a stage reruns when a content changes, not a date
content_hash = $(firstword $(shell cat $(1) | { sha256sum; echo '$(2)'; } | sha256sum))
SYNTH_HASH := $(call content_hash,$(SYNTH_INPUTS),$(RTL_FILES) $(WINDOW) $(VT_LIST) $(SYNTH_DONT_USE) $(THREADS) $(LIB_FILES) $(MACRO_LIB_FILES))
FLOORPLAN_HASH := $(call content_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH) $(PNR_DONT_USE) $(SC_LEF_FILES) $(MACRO_LEF_FILES))
PDN_HASH := $(call content_hash,$(PDN_INPUTS),$(FLOORPLAN_HASH))
PLACE_HASH := $(call content_hash,$(PLACE_INPUTS),$(PDN_HASH))
CTS_HASH := $(call content_hash,$(CTS_INPUTS),$(PLACE_HASH) $(CTS_DONT_USE) $(FAST_LIB_FILES))
GROUTE_HASH := $(call content_hash,$(GROUTE_INPUTS),$(CTS_HASH))
ROUTE_HASH := $(call content_hash,$(ROUTE_INPUTS),$(GROUTE_HASH))
FINAL_HASH := $(call content_hash,$(FINAL_INPUTS),$(ROUTE_HASH) $(GDS_FILES) $(LAYER_MAP))

SYNTH_STAMP := $(STAMP_DIR)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMP_DIR)/floorplan.$(FLOORPLAN_HASH)
PDN_STAMP := $(STAMP_DIR)/pdn.$(PDN_HASH)
PLACE_STAMP := $(STAMP_DIR)/place.$(PLACE_HASH)
CTS_STAMP := $(STAMP_DIR)/cts.$(CTS_HASH)
GROUTE_STAMP := $(STAMP_DIR)/groute.$(GROUTE_HASH)
ROUTE_STAMP := $(STAMP_DIR)/route.$(ROUTE_HASH)
FINAL_STAMP := $(STAMP_DIR)/final.$(FINAL_HASH)

# Forget a stage whose result is gone
forget_missing = $(if $(wildcard $(2)),,$(shell rm -f $(STAMP_DIR)/$(1).*))
$(call forget_missing,synth,$(RESULTS_DIR)/synth.v)
$(call forget_missing,floorplan,$(RESULTS_DIR)/2_floorplan.odb)
$(call forget_missing,pdn,$(RESULTS_DIR)/3_pdn.odb)
$(call forget_missing,place,$(RESULTS_DIR)/4_place.odb)
$(call forget_missing,cts,$(RESULTS_DIR)/5_cts.odb)
$(call forget_missing,groute,$(RESULTS_DIR)/6_groute.odb)
$(call forget_missing,route,$(RESULTS_DIR)/7_route.odb)
$(call forget_missing,final,$(RESULTS_DIR)/final.gds)

.PHONY: synth floorplan pdn place cts groute route final signoff release bump_sources check_floorplan test_checks test_count_cells test_check_floorplan test_clock_mux test_bump_sources ir_map clean_build

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
groute: $(GROUTE_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)

# Make the build folder, also where build is a link to a missing folder
$(STAMP_DIR):
	mkdir -p $$(readlink -m $(BUILD_DIR))/stamps $$(readlink -m $(BUILD_DIR))/reports $$(readlink -m $(BUILD_DIR))/logs

# Synthesis
$(SYNTH_STAMP): | $(STAMP_DIR)
	rm -f $(STAMP_DIR)/synth.*
	test -f $(FLOW_SDC) || { echo "synth: no constraints file $(FLOW_SDC)"; exit 1; }
	@echo "synth: $(words $(RTL_FILES)) sources, WINDOW=$(if $(WINDOW),$(WINDOW),as in the RTL), Vt $(VT_LIST)"
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/synth.log
	tclsh scripts/count_cells.tcl $(RESULTS_DIR)/synth.v $(SLVT_LIMIT) | tee $(REPORTS_DIR)/synth_count.rpt
	touch $@

# Floorplan, macros, pins, taps and scan flops
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(STAMP_DIR)/floorplan.* $(STAMP_DIR)/pdn.* $(STAMP_DIR)/place.*
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log
	touch $@

# Power grid
$(PDN_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(STAMP_DIR)/pdn.* $(STAMP_DIR)/place.*
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/pdn.log
	touch $@

# Placement, scan chains and the timing report
$(PLACE_STAMP): | $(PDN_STAMP)
	rm -f $(STAMP_DIR)/place.*
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log
	$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	touch $@

# Clock trees, SRAM clocks and timing repair at both corners
$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(STAMP_DIR)/cts.* $(STAMP_DIR)/groute.* $(STAMP_DIR)/route.* $(STAMP_DIR)/final.*
	DONT_USE_CELLS='$(CTS_DONT_USE)' $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log
	touch $@

# Global route and repair on its wires
$(GROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(STAMP_DIR)/groute.* $(STAMP_DIR)/route.* $(STAMP_DIR)/final.*
	DONT_USE_CELLS='$(CTS_DONT_USE)' $(PNR_RUN) flow/groute.tcl 2>&1 | tee $(LOG_DIR)/groute.log
	touch $@

# Detailed route, repair on extracted wires and the antenna check
$(ROUTE_STAMP): | $(GROUTE_STAMP)
	rm -f $(STAMP_DIR)/route.* $(STAMP_DIR)/final.*
	DONT_USE_CELLS='$(CTS_DONT_USE)' $(PNR_RUN) flow/route.tcl 2>&1 | tee $(LOG_DIR)/route.log
	touch $@

# Fill, final database and DEF, the merged GDS and a picture of the routing
$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -f $(STAMP_DIR)/final.* $(RESULTS_DIR)/final.gds
	DONT_USE_CELLS='$(CTS_DONT_USE)' $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/finish.log
	$(PYTHON_EXE) scripts/gds_merge.py --def $(RESULTS_DIR)/final.def --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) --gds $(GDS_FILES) \
	  --allow-empty fakeram --top $(DESIGN) --out $(RESULTS_DIR)/final.gds 2>&1 | tee $(LOG_DIR)/gds.log
	$(OPENROAD) -no_init -no_splash -exit flow/route_picture.tcl 2>&1 | tee $(LOG_DIR)/route_picture.log
	touch $@

# The drop counter ECO on the final layout
include eco.mk

# Build every level to GDS, f6 and the drop counter ECO on it, run the
# project's checks on both and the whole sign-off of both configurations,
# and record their figures. The two runs side by side needed more than the
# machine's 47 GB in run s13, so they run one after the other. It takes
# long and much memory: run one at a time.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?= --record
signoff: $(FINAL_STAMP) $(ECO_FINAL_STAMP)
	$(PYTHON_EXE) scripts/bump_sources.py --check $(RESULTS_DIR)/final.def signoff/$(DESIGN).sources.toml
	$(PYTHON_EXE) scripts/bump_sources.py --check $(ECO_BUILD)/final.def signoff/$(DESIGN).sources.toml
	$(frozen_run) --check
	$(MAKE) views
	$(MAKE) eco_views
	checks=0; $(MAKE) -k -j 2 checks check_floorplan eco_checks eco_check_floorplan 2>&1 | \
	  tee $(LOG_DIR)/checks.log || checks=$$?; \
	  base_status=0; $(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | \
	  tee $(LOG_DIR)/signoff.log || base_status=$$?; \
	  change_status=0; $(SIGNOFF) run signoff/$(ECO_DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | \
	  tee $(ECO_LOG_DIR)/signoff.log || change_status=$$?; \
	  test $$checks -eq 0 || { echo "signoff: the project's checks failed, see $(LOG_DIR)/checks.log"; exit 1; }; \
	  test $$base_status -eq 0 -a $$change_status -eq 0

# A release run judges the changed layout at the release bars and compares
# its figures with the committed runs/signoff.csv, so it follows a make
# signoff whose record is committed
release: $(FINAL_STAMP) $(ECO_FINAL_STAMP)
	$(frozen_run) --check
	$(SIGNOFF) run signoff/$(ECO_DESIGN).toml -j $(SIGNOFF_JOBS) --release 2>&1 | tee $(ECO_LOG_DIR)/release.log

# Supply bumps of the routed layout for the sign-off IR-drop check
bump_sources: $(FINAL_STAMP)
	$(PYTHON_EXE) scripts/bump_sources.py $(RESULTS_DIR)/final.def signoff/$(DESIGN).sources.toml

# Picture of the static IR drop that the last whole sign-off run solved, at
# the slow corner's 0.63 V, coloured from no drop to the limit
IR_DIR ?= build/signoff/$(DESIGN)/ir
ir_map:
	$(PYTHON_EXE) scripts/ir_map.py --vdd $(IR_DIR)/VDD.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv \
	  --supply 0.63 --limit-pct 2.4 --scale 1.5 --out doc/ir_map.png

# Continuous integration, in about 20 minutes: the sign-off's checks of the
# sources and of the patched copy with the drop counters, beside the flow
# through placement. Once placement is done, the
# floorplan check, the checks' own tests and equivalence of the placed
# netlist run beside the early sign-off on the placed DEF, whose twelve
# timing runs (four modes at three corners) take most of the time.
.PHONY: ci ci_function ci_layout ci_early ci_drops
ci:
	$(MAKE) -j 4 ci_function ci_layout ci_early ci_drops

ci_function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out build/signoff/ci_function
	$(MAKE) check_collisions test_check_collisions

ci_layout: $(PLACE_STAMP)
	$(MAKE) check_floorplan test_checks test_views check_equivalence_place

ci_early: $(PLACE_STAMP)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/4_place.def -j 12 \
	  --out build/signoff/ci_early

# Floorplan and scan targets of the placed design
check_floorplan: $(PLACE_STAMP)
	$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# See the checks fail on inputs that break their rules
test_checks: test_count_cells test_check_floorplan test_clock_mux test_bump_sources test_repair_cells \
  test_frozen test_hold_gap

# See the bump check fail on sources that do not match a small layout
test_bump_sources:
	! $(PYTHON_EXE) scripts/bump_sources.py --check tests/cases/bump_sources.def \
	  tests/cases/bump_sources_bad.toml

# The constraints' search for the test clock mux, on a netlist with the mux
# and on one without it
test_clock_mux:
	CLOCK_MUX_CASE=tests/cases/clock_mux_good.v $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/clock_mux_case.tcl
	! CLOCK_MUX_CASE=tests/cases/clock_mux_bad.v $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/clock_mux_case.tcl

test_count_cells:
	! tclsh scripts/count_cells.tcl tests/cases/count_cells_bad.v $(SLVT_LIMIT)

test_check_floorplan: $(PLACE_STAMP)
	! CHECK_SETTINGS=tests/cases/check_floorplan_bad_settings.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/test_check_floorplan.log
	grep -q "check: FAIL" $(LOG_DIR)/test_check_floorplan.log

# Breakdown of the cells that the repair steps added, by step, reason and
# hold path, with their power from the power check's per-instance reports
# (make check_power first)
REPAIR_LEF_FILES = $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)
repair_cells_run = records=""; for folder in $(2); do \
    if ls $$folder/added_*.txt > /dev/null 2>&1; then records="$$records $$folder"; fi; done; \
  $(PYTHON_EXE) scripts/repair_cells.py --lef $(REPAIR_LEF_FILES) $(1) $${records:+--records $$records}

.PHONY: repair_cells test_repair_cells test_hold_gap
repair_cells: $(FINAL_STAMP)
	$(call repair_cells_run,--synth $(RESULTS_DIR)/synth.v --stage place=$(RESULTS_DIR)/4_place.def \
	  cts=$(RESULTS_DIR)/5_cts.def groute=$(RESULTS_DIR)/6_groute.def route=$(RESULTS_DIR)/7_route.def \
	  --final-def $(RESULTS_DIR)/final.def --netlist $(RESULTS_DIR)/final.v --name $(DESIGN) \
	  --power-full $(CHECKS_DIR)/power/final/workload_instances.rpt \
	  --power-idle $(CHECKS_DIR)/power/final/idle_instances.rpt \
	  --csv $(REPORTS_DIR)/repair_cells.csv --out $(REPORTS_DIR)/repair_cells.rst,$(REPORTS_DIR)) \
	  2>&1 | tee $(LOG_DIR)/repair_cells.log

# Gap between the flow's hold slack and the sign-off's on the layout that a
# sign-off run timed, over the worst endpoints of each mode at the fast
# corner. The flow's hold aim may fall to it.
HOLD_GAP_SIGNOFF ?= build/signoff/$(DESIGN)
HOLD_GAP_MODES ?= func shift bist capture
.PHONY: hold_gap
hold_gap: THREADS = 4
hold_gap:
	$(PYTHON_EXE) scripts/hold_gap.py --design $(HOLD_GAP_SIGNOFF)/layout/final.def \
	  --timing $(foreach mode,$(HOLD_GAP_MODES),$(mode)=$(HOLD_GAP_SIGNOFF)/timing/$(mode)/FF/sta.tsv) \
	  --work $(HOLD_GAP_SIGNOFF)-hold_gap --command '$(PNR_RUN)' 2>&1 | tee $(LOG_DIR)/hold_gap.log

# See the gap measurement fail on a timing table without hold slack
test_hold_gap:
	! $(PYTHON_EXE) scripts/hold_gap.py --timing func=tests/cases/hold_gap_bad.tsv --design none \
	  --work $(LOG_DIR)/test_hold_gap --command false 2>&1 | tee $(LOG_DIR)/test_hold_gap.log
	grep -q "gap: FAIL, no hold slack" $(LOG_DIR)/test_hold_gap.log

# See the breakdown fail on a cell that falls in no class
test_repair_cells:
	$(PYTHON_EXE) scripts/repair_cells.py --lef $(SC_LEF_FILES) --synth tests/cases/repair_cells_synth.v \
	  --stage cts=tests/cases/repair_cells_good.def --final-def tests/cases/repair_cells_good.def \
	  --netlist tests/cases/repair_cells_good.v --name good
	! $(PYTHON_EXE) scripts/repair_cells.py --lef $(SC_LEF_FILES) --synth tests/cases/repair_cells_synth.v \
	  --stage cts=tests/cases/repair_cells_bad.def --final-def tests/cases/repair_cells_bad.def \
	  --netlist tests/cases/repair_cells_bad.v --name bad | tee $(LOG_DIR)/test_repair_cells.log
	grep -q "repair cells: FAIL, 1 cells fall in no class" $(LOG_DIR)/test_repair_cells.log

clean_build:
	rm -rf $$(readlink -m $(BUILD_DIR))

# The project's checks of netlists and layouts
include checks.mk
include views.mk
include picture.mk
