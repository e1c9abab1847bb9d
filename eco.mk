# Drop counter ECO on the final database of f6

ECO_NAME := drop_counters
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
include eco_bench.mk
