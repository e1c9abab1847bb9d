# Drop counter ECO on the final database of f6

ECO_NAME := drop_counters
ECO_BASE := build/$(DESIGN)
ECO_DESIGN := $(DESIGN)_drops
ECO_BUILD := build/$(ECO_DESIGN)
ECO_PATCH_DIR := eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_SOURCE_DIR := $(ECO_BUILD)/src
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))
ECO_STAMP_DIR := $(ECO_BUILD)/stamps
ECO_LOG_DIR := $(ECO_BUILD)/logs
ECO_REPORTS_DIR := $(ECO_BUILD)/reports

.PHONY: eco eco_sources eco_synth eco_parasitics eco_patch eco_place eco_route eco_final

$(ECO_STAMP_DIR):
	mkdir -p $$(readlink -m $(ECO_BUILD))/stamps $$(readlink -m $(ECO_BUILD))/logs \
	  $$(readlink -m $(ECO_BUILD))/reports

# Patched copy of the RTL, the model and the testbenches
ECO_SOURCE_INPUTS := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f model/*.sv)) $(ECO_PATCHES)
ECO_SOURCE_HASH := $(call content_hash,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE_INPUTS))
ECO_SOURCE_STAMP := $(ECO_STAMP_DIR)/sources.$(ECO_SOURCE_HASH)

eco_sources: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP): | $(ECO_STAMP_DIR)
	rm -rf $$(readlink -m $(ECO_SOURCE_DIR)) $(ECO_STAMP_DIR)/sources.*
	mkdir -p $$(readlink -m $(ECO_SOURCE_DIR))
	cp -r rtl tb model $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$patch; \
	done
	touch $@

# Synthesis of the patched copy with the unchanged script
eco_synth: $(ECO_SOURCE_STAMP)
	$(MAKE) synth BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# Parasitics of f6's final database, extracted here, since a clean build
# has no sign-off parasitics and every sign-off run empties its folder.
# f6 is named by its own folder, so that a call of make for another folder
# (the views and checks of the change) never reaches f6's stages.
ECO_BASE_STAMP := $(ECO_BASE)/stamps/final.$(FINAL_HASH)
ECO_START := $(ECO_BASE)/final.odb
ECO_START_SPEF := $(ECO_BUILD)/start.spef
ECO_SPEF_STAMP := $(ECO_STAMP_DIR)/eco_parasitics.$(FINAL_HASH)

eco_parasitics: $(ECO_SPEF_STAMP)

$(ECO_SPEF_STAMP): | $(ECO_BASE_STAMP) $(ECO_STAMP_DIR)
	rm -f $(ECO_STAMP_DIR)/eco_parasitics.*
	CHECK_DATABASE=$(ECO_START) CHECK_SPEF=$(ECO_START_SPEF) $(PNR_RUN) scripts/extract_parasitics.tcl \
	  2>&1 | tee $(ECO_LOG_DIR)/start_parasitics.log
	touch $@

# Patch of the routed netlist: the cones of the new registers and of the
# answer register, whose read decode the change widens. It follows the
# patched RTL alone, not the testbench.
ECO_CHANGED := u_config.answer_word*
ECO_DIR := $(ECO_BUILD)/eco
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_PATCH_INPUTS := scripts/eco_patch.py scripts/netlist.py $(SYNTH_TOOL_FILES) $(SDC_FILES)
ECO_RTL_HASH := $(call content_hash,$(RTL_FILES) $(ECO_PATCH_DIR)/rtl.patch,$(RTL_FILES))
ECO_PATCH_HASH := $(call content_hash,$(ECO_PATCH_INPUTS),$(ECO_RTL_HASH) $(FINAL_HASH) $(ECO_CHANGED))
ECO_PATCH_STAMP := $(ECO_STAMP_DIR)/eco_patch.$(ECO_PATCH_HASH)

eco_patch: $(ECO_PATCH_STAMP)

$(ECO_PATCH_STAMP): | $(ECO_BASE_STAMP) $(ECO_SOURCE_STAMP)
	rm -f $(ECO_STAMP_DIR)/eco_patch.* $(ECO_STAMP_DIR)/eco_place.*
	$(MAKE) eco_synth
	mkdir -p $$(readlink -m $(ECO_DIR))
	$(PYTHON_EXE) scripts/eco_patch.py --new $(ECO_BUILD)/synth.v --old $(ECO_BASE)/synth.v \
	  --routed $(ECO_BASE)/final.v --routed-def $(ECO_BASE)/final.def --top $(DESIGN) \
	  --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES) --ignore-port scan_out --changed '$(ECO_CHANGED)' \
	  --out $(ECO_PATCH) --report $(ECO_DIR)/patch.rpt 2>&1 | tee $(ECO_LOG_DIR)/eco_patch.log
	touch $@

# Router settings of the change's repair
PNR_ECO_HOOKS := tools/eco_hooks.tcl
export PNR_ECO_HOOKS

# Patch, placement of the new cells and scan stitching on the final
# database of f6
ECO_PLACE_INPUTS := $(SETUP_FILES) flow/eco_place.tcl flow/settings/eco.tcl $(PNR_ECO_HOOKS) flow/scan.tcl \
  flow/settings/scan.tcl flow/report.tcl
ECO_PLACE_HASH := $(call content_hash,$(ECO_PLACE_INPUTS),$(ECO_PATCH_HASH) $(CTS_DONT_USE))
ECO_PLACE_STAMP := $(ECO_STAMP_DIR)/eco_place.$(ECO_PLACE_HASH)
ECO_ENV = ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_DIR=$(ECO_DIR) \
  RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_REPORTS_DIR) DONT_USE_CELLS='$(CTS_DONT_USE)'

eco_place: $(ECO_PLACE_STAMP)

$(ECO_PLACE_STAMP): | $(ECO_PATCH_STAMP) $(ECO_SPEF_STAMP)
	rm -f $(ECO_STAMP_DIR)/eco_place.* $(ECO_STAMP_DIR)/eco_route.* $(ECO_STAMP_DIR)/eco_final.*
	$(ECO_ENV) $(PNR_RUN) flow/eco_place.tcl 2>&1 | tee $(ECO_LOG_DIR)/eco_place.log
	touch $@

# Incremental global and detailed routing of the changed nets, and repair
ECO_ROUTE_INPUTS := $(SETUP_FILES) flow/eco_route.tcl flow/settings/eco.tcl flow/settings/route.tcl flow/report.tcl $(PNR_ECO_HOOKS) \
  $(PNR_ROUTE_HOOKS)
ECO_ROUTE_HASH := $(call content_hash,$(ECO_ROUTE_INPUTS),$(ECO_PLACE_HASH))
ECO_ROUTE_STAMP := $(ECO_STAMP_DIR)/eco_route.$(ECO_ROUTE_HASH)

eco_route: $(ECO_ROUTE_STAMP)

$(ECO_ROUTE_STAMP): | $(ECO_PLACE_STAMP)
	rm -f $(ECO_STAMP_DIR)/eco_route.* $(ECO_STAMP_DIR)/eco_final.*
	$(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl 2>&1 | tee $(ECO_LOG_DIR)/eco_route.log
	touch $@

# Fill, final database and DEF, the merged GDS and a picture of the
# routing, by the finishing steps of the layout
ECO_FINAL_HASH := $(call content_hash,$(FINAL_INPUTS),$(ECO_ROUTE_HASH) $(GDS_FILES) $(LAYER_MAP))
ECO_FINAL_STAMP := $(ECO_STAMP_DIR)/eco_final.$(ECO_FINAL_HASH)

eco eco_final: $(ECO_FINAL_STAMP)

$(ECO_FINAL_STAMP): | $(ECO_ROUTE_STAMP)
	rm -f $(ECO_STAMP_DIR)/eco_final.* $(ECO_BUILD)/final.gds
	$(ECO_ENV) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(ECO_LOG_DIR)/finish.log
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_BUILD)/final.def --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) --gds $(GDS_FILES) \
	  --allow-empty fakeram --top $(DESIGN) --out $(ECO_BUILD)/final.gds 2>&1 | tee $(ECO_LOG_DIR)/gds.log
	RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_REPORTS_DIR) $(OPENROAD) -no_init -no_splash -exit \
	  flow/route_picture.tcl 2>&1 | tee $(ECO_LOG_DIR)/route_picture.log
	touch $@

# The project's checks on the final netlist and database of the change,
# as on f6's, in a folder of their own
ECO_CHECK_VARS = BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
  CHECKS_DIR=$(ECO_BUILD)/checks \
  BENCH_SOURCES="$(ECO_SOURCE_DIR)/model/flp_model_pkg.sv $(ECO_SOURCE_DIR)/tb/ribble_flp_tb.sv"

.PHONY: eco_repair_cells eco_checks eco_check_power eco_check_floorplan eco_views eco_compare_views
eco_checks: $(ECO_FINAL_STAMP)
	$(MAKE) -k checks $(ECO_CHECK_VARS)

# The power check alone, whose per-instance reports the breakdown of the
# repair cells reads
eco_check_power: $(ECO_FINAL_STAMP)
	$(MAKE) check_power $(ECO_CHECK_VARS)

eco_check_floorplan: $(ECO_FINAL_STAMP)
	FLOORPLAN_DATABASE=$(ECO_BUILD)/final.odb RESULTS_DIR=$(ECO_BUILD) $(PNR_RUN) scripts/check_floorplan.tcl \
	  2>&1 | tee $(ECO_LOG_DIR)/check_floorplan.log

# Hand-off views of the changed layout. They follow its final database,
# a file that the call for the change's folder has no rule for.
eco_views: $(ECO_FINAL_STAMP)
	$(MAKE) views BUILD_DIR=$(ECO_BUILD) VIEW_STAMP=$(ECO_BUILD)/final.odb
	test -s $(ECO_BUILD)/views/$(DESIGN).ss.lib

# Port paths of the change's timing models beside those of its routed
# block, into build/ribble_flp_drops/views/compare.rpt
eco_compare_views: $(ECO_FINAL_STAMP)
	$(MAKE) compare_views BUILD_DIR=$(ECO_BUILD) VIEW_STAMP=$(ECO_BUILD)/final.odb

# The frozen table of the change's sign-off configuration, from the gates
# that its placement removed, which take new names on each base layout.
# make eco_frozen writes it for a commit; the sign-off targets check it.
ECO_FROZEN := signoff/$(ECO_DESIGN).frozen.toml
ECO_FROZEN_NEW := u_config.g_drop_counter* u_queue_*.hit_held* u_queue_*.u_hit_gate.u_icg
frozen_run = $(PYTHON_EXE) scripts/frozen_exceptions.py --removed $(ECO_DIR)/removed.txt \
  --start $(ECO_BASE)/final.def --keep ports pins pin_order outline placement clock_tree \
  --reason "the new flops and clock gates join the clock tree, and the old answer decode's gates that drive nothing after the patch are removed" \
  --new $(foreach pattern,$(ECO_FROZEN_NEW),'$(pattern)') --out $(ECO_FROZEN)

.PHONY: eco_frozen eco_check_frozen test_frozen
eco_frozen: $(ECO_FINAL_STAMP)
	$(frozen_run)

eco_check_frozen: $(ECO_FINAL_STAMP)
	$(frozen_run) --check

# See the check fail on a list that is not the committed table's
test_frozen:
	! $(PYTHON_EXE) scripts/frozen_exceptions.py --removed tests/cases/frozen_removed_bad.txt \
	  --start $(ECO_BASE)/final.def --keep ports --reason test --new 'u_config.g_drop_counter*' --out $(ECO_FROZEN) --check

# The chain table of the integration notes, from the chains that the scan
# shift check traced on the change's final netlist (make eco_checks first)
.PHONY: eco_chain_table
eco_chain_table:
	$(PYTHON_EXE) scripts/chain_table.py $(ECO_BUILD)/checks/scan/final/chains.txt \
	  --source "the scan shift check of the change's final netlist" --out doc/scan_chains.rst

# Breakdown of the change's repair cells, with those of the base layout
eco_repair_cells: $(ECO_FINAL_STAMP)
	$(call repair_cells_run,--synth $(RESULTS_DIR)/synth.v $(ECO_BUILD)/synth.v \
	  --stage place=$(RESULTS_DIR)/4_place.def cts=$(RESULTS_DIR)/5_cts.def groute=$(RESULTS_DIR)/6_groute.def \
	  route=$(RESULTS_DIR)/7_route.def eco=$(ECO_BUILD)/final.def \
	  --final-def $(ECO_BUILD)/final.def --netlist $(ECO_BUILD)/final.v --name $(ECO_DESIGN) \
	  --power-full $(ECO_BUILD)/checks/power/final/workload_instances.rpt \
	  --power-idle $(ECO_BUILD)/checks/power/final/idle_instances.rpt \
	  --csv $(ECO_REPORTS_DIR)/repair_cells.csv --out $(ECO_REPORTS_DIR)/repair_cells.rst,$(REPORTS_DIR) $(ECO_REPORTS_DIR)) \
	  2>&1 | tee $(ECO_LOG_DIR)/repair_cells.log

# Layout picture of the change, its new cells in a class of their own
.PHONY: eco_picture
eco_picture: $(ECO_FINAL_STAMP)
	$(PICTURE_PYTHON) scripts/layout_picture.py $(ECO_BUILD)/final.def --start $(ECO_BASE)/final.def \
	  --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES) --out doc/layout_drops.png

# The sign-off's checks of the patched copy, and its collision testbench
ci_drops: $(ECO_SOURCE_STAMP)
	$(SIGNOFF) run signoff/$(ECO_DESIGN).toml --only lock,design,bench,mutants,coverage -j 3 \
	  --out build/signoff/ci_drops
	$(MAKE) check_collisions_drops test_check_collisions_drops

include eco_bench.mk
