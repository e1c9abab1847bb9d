# Ribble-FLP ring and core crossing

# Request from the ring node
set request_registers [get_cells {u_ring_node.request_toggle* u_ring_node.retracted* u_ring_node.stored_*}]

# Bound the request toggle and the held request word to one core period.
# The ring node loads both at one edge and holds the word until the answer,
# and the core samples the word only after the toggle has passed its
# two-flop synchronizer, so only the skew between them matters.
set_max_delay 1000 -ignore_clock_latency -from $request_registers -to [get_clocks core_clk]

# Drop hold on the request, because the word is stable while the core samples it
set_false_path -hold -from $request_registers -to [get_clocks core_clk]

# Answer from the core
set answer_registers [get_cells {u_config.answer_toggle* u_config.answer_word*}]

# Bound the answer toggle and the held answer word to one core period. The
# core loads both at one edge, and the ring node uses the word only after the
# toggle has passed its synchronizer, at least one ring period later.
set_max_delay 1000 -ignore_clock_latency -from $answer_registers -to [get_clocks ring_clk]

# Drop hold on the answer, because the word is stable while the ring node uses it
set_false_path -hold -from $answer_registers -to [get_clocks ring_clk]

# Core reset state into the ring node
set core_reset_register [get_cells u_core_reset.stage4*]

# Bound it to one core period. The ring node takes it through a two-flop
# synchronizer and only clears its request toggle with it.
set_max_delay 1000 -ignore_clock_latency -from $core_reset_register -to [get_clocks ring_clk]

# Drop its hold check, since the synchronizer takes either value
set_false_path -hold -from $core_reset_register -to [get_clocks ring_clk]

# Scan chain through the ring domain, which the flow stitches after placement
set ring_scan_inputs [get_pins -of_objects [get_cells {u_ring_node.* u_ring_reset.*}] -filter "name == SI"]
if {[llength $ring_scan_inputs] > 0} {
  # Bound the scan path from the lockup latch into the ring domain to one
  # core period. The ring flops never take it here, because scan_en is low.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_scan_inputs

  # Drop its hold check, for the same reason
  set_false_path -hold -from [get_clocks core_clk] -to $ring_scan_inputs
}

# Bound the ring domain's last flop to its scan output like a queue output,
# to one core period with the 500 ps output delay inside it. The port carries
# nothing while scan_en is low.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports scan_out*]

# Drop its hold check, for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_ports scan_out*]
