# Ribble-FLP memory test mode

# Work in ps and fF, as the kit's Liberty does
set_units -time ps -capacitance fF

# Create the clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Add the clock margins
set here [file dirname [info script]]
source [file join $here ribble_flp.margins.sdc]

# Select the memory test paths into the SRAM macros, as the tester does
set_case_analysis 1 [get_ports bist_mode]

# Hold scan low while the memory test runs, which leaves the ring node on ring_clk
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Keep core_clk off the ring node
set deselected_clock_port core_clk
source [file join $here ribble_flp.clock_mux.sdc]

# Time the ring ports on ring_clk and the idle scan ports like the queue ports
set ring_port_clock ring_clk
set scan_port_delay 500
source [file join $here ribble_flp.ports.sdc]

# Bound the ring and core crossing
source [file join $here ribble_flp.crossings.sdc]
