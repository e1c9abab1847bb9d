# Test clock mux search on a small netlist

set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(CLOCK_MUX_CASE)

# Read the kit's RVT views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*] 0]
}

# Read the case
puts "clock mux case: $netlist"
read_verilog $netlist
link_design ribble_flp
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports test_mode]

# Search the mux as the functional mode does
set deselected_clock_port core_clk
source constraints/ribble_flp.clock_mux.sdc
puts "clock mux case: disabled [lmap pin $deselected_pins {get_full_name $pin}]"
check_setup -multiple_clock
