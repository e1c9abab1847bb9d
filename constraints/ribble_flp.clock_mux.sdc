# Ribble-FLP test clock mux

# Return the first pin upstream of a pin, through buffers and inverters,
# that is a port or the output of a cell with several inputs
proc clock_source {pin} {
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return [get_ports -of_objects $net]
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set pin $inputs
  }
}

# Find the mux from the ring reset synchronizer's clock pin
set mux_output [clock_source [get_pins {u_ring_reset.stage1*/CLK}]]
if {[llength [get_ports -quiet [get_full_name $mux_output]]] > 0} {
  error "clock mux: the ring domain's clock comes from port [get_full_name $mux_output], not from a mux"
}
set mux_cell [get_cells -of_objects $mux_output]

# Collect the mux inputs that the deselected clock reaches
set deselected_pins {}
foreach pin [get_pins -of_objects $mux_cell -filter "direction == input"] {
  set source [clock_source $pin]
  if {[get_full_name $source] eq $deselected_clock_port} {
    lappend deselected_pins $pin
  }
}
if {[llength $deselected_pins] == 0} {
  error "clock mux: $deselected_clock_port reaches no input of [get_full_name $mux_cell]"
}

# Disable the mux inputs of the deselected clock. The mux keeps a consensus
# term of both clocks, so case analysis on test_mode alone leaves both
# clocks on the ring domain's clock pins.
set_disable_timing $deselected_pins
