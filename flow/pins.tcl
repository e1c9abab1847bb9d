# Pin placement

# List the bits of a bus, bit 0 first
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread pins evenly along one edge, from one end of a span to the other.
# place_pin moves each onto the nearest free track.
proc place_edge {side names from to} {
  global block die_width die_height pin_layer_vertical_edges pin_layer_horizontal_edges
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  if {$side in {west east}} {
    set layer $pin_layer_vertical_edges
  } else {
    set layer $pin_layer_horizontal_edges
  }
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
    set along [expr {$from + $index * $step}]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f" $count $side $from $to]
}

# Silence the note that place_pin gives for every pin it moves onto a track
suppress_message PPL 70

# Find the height of the macro rows. Their west end with its channel
# (row_west) comes from the macro placement.
set north_row_bottom $core_top
set south_row_top $core_bottom
foreach queue {0 1 2 3} {
  foreach bank {0 1} {
    set box [[dict get $banks $queue $bank] getBBox]
    if {[$box yMin] / double($dbu) > ($core_bottom + $core_top) / 2.0} {
      set north_row_bottom [expr {min($north_row_bottom, [$box yMin] / double($dbu))}]
    } else {
      set south_row_top [expr {max($south_row_top, [$box yMax] / double($dbu))}]
    }
  }
}

# Put the clock and reset at the southwest corner
place_edge south {core_clk core_rst_n} $pin_corner_keepout [expr {$pin_corner_keepout + 1.0}]

# Put test, scan and memory test pins on the south edge, west of the macro row
set test_pins [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16] \
  bist_mode bist_start bist_done bist_fail]
place_edge south $test_pins [expr {$pin_corner_keepout + 3.0}] [expr {$row_west - $pin_macro_keepout}]

# Put the ring ports on the north edge, west of the macro row
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 64] \
  ring_out_valid [bus ring_out_data 64]]
place_edge north $ring_pins $pin_corner_keepout [expr {$row_west - $pin_macro_keepout}]

# Put the beat port on the west edge in byte order, byte 0 at the north end
set beat_pins [concat beat_valid beat_first [bus beat_data 512]]
place_edge west $beat_pins [expr {$die_height - $pin_corner_keepout}] $pin_corner_keepout

# Put the queue ports on the east edge between the macro rows, q0 at the north end
set east_top [expr {$north_row_bottom - $pin_macro_keepout}]
set east_bottom [expr {$south_row_top + $pin_macro_keepout}]
set queue_span [expr {($east_top - $east_bottom) / 4.0}]
foreach queue {0 1 2 3} {
  set queue_pins [concat q${queue}_valid q${queue}_ready [bus q${queue}_data 128] \
    [bus q${queue}_action 8] [bus q${queue}_offset 8]]
  set top [expr {$east_top - $queue * $queue_span}]
  place_edge east $queue_pins $top [expr {$top - $queue_span + 1.0}]
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}
