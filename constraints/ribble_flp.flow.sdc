# Ribble-FLP place-and-route timing

# Work in ps and fF, as the kit's Liberty does
set_units -time ps -capacitance fF

# Create the clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Add the clock margins
set here [file dirname [info script]]
source [file join $here ribble_flp.margins.sdc]

# Leave test_mode, scan_en and bist_mode free. The ring node is then clocked
# by both clocks, the scan paths get hold repair as they are in shift, and
# the memory test paths into the SRAMs are repaired with the functional ones.

# Time the ring ports on ring_clk and the scan ports like the queue ports
set ring_port_clock ring_clk
set scan_port_delay 500
source [file join $here ribble_flp.ports.sdc]

# Time the free test inputs like the queue ports
set_input_delay {*}$core_outside -max 500 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# Keep core_clk and ring_clk apart in this file only. With test_mode free the
# ring node sees both, and a path between them is either the ring crossing,
# which core_clk alone times here at one core period, or one that no mode has.
set_clock_groups -asynchronous -group core_clk -group ring_clk

# Give paths inside the ring domain ten core periods for setup on core_clk.
# They run on core_clk only while shifting, at 10 ns. The sign-off's shift
# mode times them at that period without this exception, which is the proof
# that it holds.
set ring_registers [get_cells {u_ring_node.* u_ring_reset.*}]
set ring_outputs [get_pins -of_objects $ring_registers -filter "direction == output"]
set_multicycle_path -setup 10 -from [get_clocks core_clk] -through $ring_outputs -to $ring_registers

# Keep their hold check on the launching edge, as in shift
set_multicycle_path -hold 9 -from [get_clocks core_clk] -through $ring_outputs -to $ring_registers

# Give scan_en and test_mode ten core periods for setup. Every mode that
# times at 1 GHz holds both low, and they switch only around a 10 ns shift.
# The sign-off's shift mode times these paths at 10 ns without this
# exception, which is the proof that it holds.
set test_inputs [get_ports {scan_en test_mode}]
set_multicycle_path -setup 10 -from $test_inputs

# Keep their hold check on the launching edge
set_multicycle_path -hold 9 -from $test_inputs

# Check the ring inputs for hold on core_clk too, as in shift, where the
# ring node takes core_clk through the test clock mux and so comes later
# than the mean arrival that the budget counts from. Setup needs no such
# check, because shift runs at 10 ns.
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports ring_in_*]
