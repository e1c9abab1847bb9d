# Clock tree with one leaf driver 300 ps slower than built

set register_pin [lindex [all_registers -clock core_clk -clock_pins] end]
set leaf_driver [get_pins -of_objects [get_nets -of_objects $register_pin] -filter "direction == output"]
set leaf_cell [get_full_name [get_cells -of_objects $leaf_driver]]
set leaf_input [get_pins -quiet $leaf_cell/CLK]
if {[llength $leaf_input] == 0} {
  set leaf_input [get_pins $leaf_cell/A]
}
puts "clock: slowing $leaf_cell by 300 ps"
set_assigned_delay -cell -from $leaf_input -to $leaf_driver 300
