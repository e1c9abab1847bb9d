# Ribble-FLP scan shift mode

# Work in ps and fF, as the kit's Liberty does
set_units -time ps -capacitance fF

# Shift at 100 MHz. ring_clk may keep running, and the test clock mux keeps
# it off the ring node.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Add the clock margins
set here [file dirname [info script]]
source [file join $here ribble_flp.margins.sdc]

# Select the scan paths and move the ring node onto core_clk, as the tester does
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Hold the memory test off while shifting, as the tester does
set_case_analysis 0 [get_ports bist_mode]

# Keep ring_clk off the ring node
set deselected_clock_port ring_clk
source [file join $here ribble_flp.clock_mux.sdc]

# Time the ring ports on core_clk. Give the scan ends 4 ns each, which leaves
# the chiplet's scan wiring 40% of the shift period.
set ring_port_clock core_clk
set scan_port_delay 4000
source [file join $here ribble_flp.ports.sdc]
