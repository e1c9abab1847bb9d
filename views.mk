# Hand-off views of the final layout

# The folder follows the build folder given to each call of make. It is
# exported to the view sessions, so a '?=' here would let a call for the
# change's build folder inherit f6's folder from the calling make.
VIEWS_DIR := $(BUILD_DIR)/views

# The final layout that the views are written from, f6's unless given
VIEW_STAMP ?= $(FINAL_STAMP)
VIEW_LOG_DIR = $(VIEWS_DIR)/logs
VIEW_WORK_DIR = $(VIEWS_DIR)/work
VIEW_THREADS := 4
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift bist capture
VIEW_TIMING_MODE := func

# Liberty of each corner, with the SRAMs' one view at all of them
TYPICAL_LIB_FILES := $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
VIEW_LIB_FILES_ss := $(LIB_FILES)
VIEW_LIB_FILES_tt := $(TYPICAL_LIB_FILES)
VIEW_LIB_FILES_ff := $(FAST_LIB_FILES)

# Model of the kit's extraction rules at each corner. The rules hold a
# single model, so the three extractions come out alike.
VIEW_RC_MODEL_ss := 0
VIEW_RC_MODEL_tt := 0
VIEW_RC_MODEL_ff := 0

# Views
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_PINS := $(VIEWS_DIR)/$(DESIGN).pins.csv
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
VIEW_SPEF_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).spef)
VIEW_LIBERTY_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).lib)
MODE_SDC_FILES := $(filter-out $(FLOW_SDC),$(wildcard constraints/$(DESIGN).*.sdc))

export VIEW_CORNERS VIEW_LIB_FILES_ss VIEW_LIB_FILES_tt VIEW_LIB_FILES_ff VIEWS_DIR

.PHONY: views test_views compare_views

# Every view. Each is written under a temporary name and takes its own
# name only once its check has passed.
views: $(VIEW_STAMP) $(VIEW_LEF) $(VIEW_PINS) $(VIEW_SDC_FILES) $(VIEW_SPEF_FILES) $(VIEW_LIBERTY_FILES)
	@echo "views: GDS $(RESULTS_DIR)/final.gds and netlist $(RESULTS_DIR)/final.v"
	@ls -l $(VIEW_LEF) $(VIEW_PINS) $(VIEW_SDC_FILES) $(VIEW_SPEF_FILES) $(VIEW_LIBERTY_FILES)

# Run the view sessions on fewer threads, without passing that on to a
# stage of the flow that they call for
$(VIEWS_DIR)/%: private THREADS = $(VIEW_THREADS)

$(VIEW_LOG_DIR) $(VIEW_WORK_DIR):
	mkdir -p $$(readlink -m $@)

# Abstract, checked against the layout's die and pins
$(VIEW_LEF): $(VIEW_STAMP) flow/view_abstract.tcl scripts/check_abstract.py | $(VIEW_LOG_DIR)
	VIEW_LEF=$@.new $(PNR_RUN) flow/view_abstract.tcl 2>&1 | tee $(VIEW_LOG_DIR)/abstract.log
	$(PYTHON_EXE) scripts/check_abstract.py $@.new $(RESULTS_DIR)/final.def 2>&1 | tee -a $(VIEW_LOG_DIR)/abstract.log
	mv $@.new $@

# Pin order along each edge, checked against the pin plan
$(VIEW_PINS): $(VIEW_STAMP) scripts/pin_order.py scripts/check_pin_order.tcl flow/pins.tcl \
  flow/settings/floorplan.tcl | $(VIEW_LOG_DIR)
	$(PYTHON_EXE) scripts/pin_order.py $(RESULTS_DIR)/final.def --out $@.new 2>&1 | tee $(VIEW_LOG_DIR)/pins.log
	tclsh scripts/check_pin_order.tcl $@.new 2>&1 | tee -a $(VIEW_LOG_DIR)/pins.log
	mv $@.new $@

# Parasitics of each corner
$(VIEWS_DIR)/$(DESIGN).%.spef: $(VIEW_STAMP) flow/view_parasitics.tcl | $(VIEW_LOG_DIR)
	VIEW_RC_MODEL=$(VIEW_RC_MODEL_$*) VIEW_SPEF=$@.new $(PNR_RUN) flow/view_parasitics.tcl 2>&1 | \
	  tee $(VIEW_LOG_DIR)/spef_$*.log
	mv $@.new $@

# Constraints of each mode, resolved on the final layout at every corner,
# then read alone against the final netlist in a fresh session
$(VIEWS_DIR)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc $(MODE_SDC_FILES) $(VIEW_SPEF_FILES) \
  flow/view_constraints.tcl scripts/check_view_sdc.tcl | $(VIEW_LOG_DIR)
	VIEW_MODE_SDC=$< VIEW_SDC=$@.new $(PNR_RUN) flow/view_constraints.tcl 2>&1 | tee $(VIEW_LOG_DIR)/sdc_$*.log
	CHECK_SDC=$@.new CHECK_NETLIST=$(RESULTS_DIR)/final.v $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_view_sdc.tcl 2>&1 | tee -a $(VIEW_LOG_DIR)/sdc_$*.log
	mv $@.new $@

# Timing model of each corner, one corner a session, from the functional
# constraints without their driving cells
$(VIEWS_DIR)/$(DESIGN).%.lib: $(VIEWS_DIR)/$(DESIGN).%.spef $(VIEWS_DIR)/$(DESIGN).$(VIEW_TIMING_MODE).sdc \
  flow/view_timing.tcl | $(VIEW_LOG_DIR) $(VIEW_WORK_DIR)
	sed '/^set_driving_cell /d' $(word 2,$^) > $(VIEW_WORK_DIR)/model_$*.sdc
	! grep -q set_driving_cell $(VIEW_WORK_DIR)/model_$*.sdc
	VIEW_CORNER=$* VIEW_SPEF=$< VIEW_SDC=$(VIEW_WORK_DIR)/model_$*.sdc VIEW_LIB=$@.new \
	  $(PNR_RUN) flow/view_timing.tcl 2>&1 | tee $(VIEW_LOG_DIR)/liberty_$*.log
	mv $@.new $@

# See the checks of the views fail on inputs that break their rules
test_views: | $(VIEW_LOG_DIR)
	! tclsh scripts/check_pin_order.tcl tests/cases/pin_order_bad.csv 2>&1 | tee $(VIEW_LOG_DIR)/test_pins.log
	grep -q "is on the east edge, pins.tcl puts it on the west edge" $(VIEW_LOG_DIR)/test_pins.log
	grep -q "is on M5, pins.tcl puts it on M4" $(VIEW_LOG_DIR)/test_pins.log
	grep -q "is out of order" $(VIEW_LOG_DIR)/test_pins.log
	! $(PYTHON_EXE) scripts/check_abstract.py tests/cases/abstract_bad.lef tests/cases/abstract_case.def 2>&1 | \
	  tee $(VIEW_LOG_DIR)/test_abstract.log
	grep -q "size is not the layout's die" $(VIEW_LOG_DIR)/test_abstract.log
	grep -q "VDD is on \['M9'\]" $(VIEW_LOG_DIR)/test_abstract.log
	grep -q "routing layers obstructed are \['M1', 'M8'\]" $(VIEW_LOG_DIR)/test_abstract.log
	! CHECK_SDC=tests/cases/view_sdc_bad.sdc CHECK_NETLIST=tests/cases/clock_mux_good.v $(OPENROAD) \
	  -no_init -no_splash -exit scripts/check_view_sdc.tcl 2>&1 | tee $(VIEW_LOG_DIR)/test_sdc.log
	grep -q "sources a file" $(VIEW_LOG_DIR)/test_sdc.log
	grep -q "names a path" $(VIEW_LOG_DIR)/test_sdc.log
	grep -q "names a library of one corner" $(VIEW_LOG_DIR)/test_sdc.log
	grep -q "warnings while reading" $(VIEW_LOG_DIR)/test_sdc.log

# Compare port paths of each timing model with those of the routed block,
# one corner and one design a session
compare_views: private THREADS = $(VIEW_THREADS)
compare_views: $(VIEW_LIBERTY_FILES) $(VIEW_SPEF_FILES) $(VIEWS_DIR)/$(DESIGN).$(VIEW_TIMING_MODE).sdc \
  flow/view_paths.tcl | $(VIEW_LOG_DIR) $(VIEW_WORK_DIR)
	for corner in $(VIEW_CORNERS); do \
	  for design in block model; do \
	    VIEW_CORNER=$$corner VIEW_DESIGN=$$design VIEW_SDC=$(VIEWS_DIR)/$(DESIGN).$(VIEW_TIMING_MODE).sdc \
	      VIEW_WORK_DIR=$(VIEW_WORK_DIR) $(PNR_RUN) flow/view_paths.tcl > $(VIEW_LOG_DIR)/paths_$${corner}_$$design.log 2>&1; \
	    grep "^paths:" $(VIEW_LOG_DIR)/paths_$${corner}_$$design.log; \
	  done; \
	done | tee $(VIEWS_DIR)/compare.rpt
