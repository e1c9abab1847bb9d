# Checks of the patched copy with the drop counters

.PHONY: check_collisions_drops test_check_collisions_drops

# Ring accesses that meet error counts and drops in the patched configuration
# unit, in the patched copy of its testbench
ECO_COLLISIONS_DIR = $(ECO_BUILD)/checks/collisions
ECO_COLLISIONS_MODELS = sim/ICGx1_ASAP7_75t_R.sv $(ECO_SOURCE_DIR)/rtl/flp_sync.sv \
  $(ECO_SOURCE_DIR)/rtl/flp_clock_gate.sv
ECO_CONFIG = $(ECO_SOURCE_DIR)/rtl/flp_config.sv

check_collisions_drops test_check_collisions_drops: CHECK_THREADS = 2
check_collisions_drops test_check_collisions_drops: COLLISIONS_DIR = $(ECO_COLLISIONS_DIR)
check_collisions_drops test_check_collisions_drops: COLLISIONS_MODELS = $(ECO_COLLISIONS_MODELS)
check_collisions_drops test_check_collisions_drops: COLLISIONS_BENCH = $(ECO_SOURCE_DIR)/tb/flp_config_collisions_tb.sv

$(ECO_COLLISIONS_DIR):
	mkdir -p $$(readlink -m $(ECO_COLLISIONS_DIR))

check_collisions_drops: $(ECO_SOURCE_STAMP) | $(ECO_COLLISIONS_DIR)
	@$(call collisions_check,$(ECO_CONFIG),rtl)

# See the test fail on copies of the patched unit in which a drop counter
# clear loses the drops of its own cycle, and in which a drop counter write
# clears every drop counter
COLLISIONS_DROPS_PATCH = s/(clear ? 17'd0 : {1'b0, count}) + 17'(increment);/clear ? 17'd0 : {1'b0, count} + 17'(increment);/
COLLISIONS_DROPS_SELECT_PATCH = s/executing \& drops_clear \& (counter_select == 2'(i));/executing \& drops_clear;/

test_check_collisions_drops: $(ECO_SOURCE_STAMP) | $(ECO_COLLISIONS_DIR)
	mkdir -p $$(readlink -m $(ECO_COLLISIONS_DIR)/broken_drops) \
	  $$(readlink -m $(ECO_COLLISIONS_DIR)/broken_drops_select)
	sed "$(COLLISIONS_DROPS_PATCH)" $(ECO_CONFIG) > $(ECO_COLLISIONS_DIR)/broken_drops/flp_config.sv
	! cmp -s $(ECO_CONFIG) $(ECO_COLLISIONS_DIR)/broken_drops/flp_config.sv
	sed "$(COLLISIONS_DROPS_SELECT_PATCH)" $(ECO_CONFIG) > $(ECO_COLLISIONS_DIR)/broken_drops_select/flp_config.sv
	! cmp -s $(ECO_CONFIG) $(ECO_COLLISIONS_DIR)/broken_drops_select/flp_config.sv
	@! $(call collisions_check,$(ECO_COLLISIONS_DIR)/broken_drops/flp_config.sv,broken_drops)
	grep -q "^COLLISIONS FAIL [0-9]* mismatches" $(ECO_COLLISIONS_DIR)/broken_drops/simulation.log
	grep -q "MISMATCH DROPS_0 write, 12 drops, event in the execute cycle" \
	  $(ECO_COLLISIONS_DIR)/broken_drops/simulation.log
	! grep -q "MISMATCH DESC_ERRORS" $(ECO_COLLISIONS_DIR)/broken_drops/simulation.log
	@! $(call collisions_check,$(ECO_COLLISIONS_DIR)/broken_drops_select/flp_config.sv,broken_drops_select)
	grep -q "^COLLISIONS FAIL [0-9]* mismatches" $(ECO_COLLISIONS_DIR)/broken_drops_select/simulation.log
	grep -q "MISMATCH DROPS_1 write, queue 2 drops, event before the execute cycle" \
	  $(ECO_COLLISIONS_DIR)/broken_drops_select/simulation.log
