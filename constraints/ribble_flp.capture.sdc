# Ribble-FLP scan capture mode

# Work in ps and fF, as the kit's Liberty does
set_units -time ps -capacitance fF

# Capture at the tester's 100 MHz, one edge after the shift. ring_clk may
# keep running, and the test clock mux keeps it off the ring node.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Add the clock margins
set here [file dirname [info script]]
source [file join $here ribble_flp.margins.sdc]

# Move the ring node onto core_clk and take the functional paths, as the
# tester does for the capture edge. The ring crossing is then a path within
# core_clk, so it is timed in full here, hold included, without the bounds
# that func and bist put on it.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the memory test off, as the tester does
set_case_analysis 0 [get_ports bist_mode]

# Keep ring_clk off the ring node
set deselected_clock_port ring_clk
source [file join $here ribble_flp.clock_mux.sdc]

# Time the ring ports on core_clk and give the scan ends the budgets of
# shift, since the tester drives every port at the shift clock's rate
set ring_port_clock core_clk
set scan_port_delay 4000
source [file join $here ribble_flp.ports.sdc]
