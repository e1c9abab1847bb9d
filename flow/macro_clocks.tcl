# SRAM clocks on the register tree

# Collect the nets of the ungated core_clk tree, from the port through
# buffers, with the arrival and place of each net's driver. The SRAM clock
# buffers' own nets are left out.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set nets [dict create core_clk [list [get_property [get_ports core_clk] arrival_max_rise] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set pending [list [$block findNet core_clk]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]
          || [string match clock_sram_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      lassign [$output getAvgXY] found x y
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      dict set nets [[$output getNet] getName] [list $arrival $x $y]
      lappend pending [$output getNet]
    }
  }
  return $nets
}

# Give an SRAM clock pin a buffer of its own beside the driver of a tree
# net. The buffer drives the long wire itself, so that the registers on
# that net keep their arrival. Nets are tried in the order of an Elmore
# estimate on the M5 model, corrected after each try by the mean error
# that the timer has shown so far, and the net that comes nearest to the
# aim is kept. With routes, each try routes the changed nets again.
proc hang_macro_clock {pin tree_nets target parasitics} {
  global macro_clock_buffer macro_clock_reach macro_clock_trials macro_buffer_delay macro_buffer_offset \
    macro_clock_tolerance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wire_resistance 0.0193
  set wire_capacitance 0.1716
  set macro [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y

  # Estimate each tree net within reach
  set candidates [dict create]
  dict for {name driver} $tree_nets {
    lassign $driver arrival x y
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$length > $macro_clock_reach} {
      continue
    }
    set wire [expr {$wire_resistance * $length * ($wire_capacitance * $length / 2.0 + 1.0)}]
    dict set candidates $name [list [expr {$arrival + $wire + $macro_buffer_delay}] $x $y]
  }
  if {[dict size $candidates] == 0} {
    error "macro clocks: no tree net within $macro_clock_reach um of $macro"
  }

  # Hang the pin on a new buffer, or take the one it has
  set buffer_name clock_sram_[regsub -all {[^A-Za-z0-9]+} $macro _]
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $buffer_name]
    set output_net [odb::dbNet_create $block ${buffer_name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    $pin connect $output_net
  }
  set input [$buffer findITerm A]
  set start_net [$input getNet]
  if {$start_net ne "NULL"} {
    set start_net [$start_net getName]
  }
  set start_place [$buffer getLocation]

  # Try the nets, nearest corrected estimate first
  set errors {}
  set best ""
  if {$start_net ne "NULL"} {
    set arrival [get_property [get_pins $macro/clk] arrival_max_rise]
    set best [list $arrival $start_net {*}$start_place]
  }
  for {set trial 0} {$trial < $macro_clock_trials && [dict size $candidates] > 0} {incr trial} {
    set correction [expr {[llength $errors] ? [tcl::mathop::+ {*}$errors] / [llength $errors] : 0.0}]
    set pick ""
    dict for {name candidate} $candidates {
      set distance [expr {abs([lindex $candidate 0] + $correction - $target)}]
      if {$pick eq "" || $distance < $pick_distance} {
        set pick $name
        set pick_distance $distance
      }
    }
    lassign [dict get $candidates $pick] estimate x y
    dict unset candidates $pick
    try_macro_clock $buffer $pick [expr {$x + round($macro_buffer_offset * $dbu)}] $y $parasitics
    set arrival [get_property [get_pins $macro/clk] arrival_max_rise]
    lappend errors [expr {$arrival - $estimate}]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $pick [expr {$x + round($macro_buffer_offset * $dbu)}] $y]
    }
  }

  # Keep the best
  lassign $best arrival name x y
  try_macro_clock $buffer $name $x $y $parasitics
  puts [format "macro clocks: %s from %s at %.1f ps (aim %.1f, %d nets tried)" \
    $macro $name [get_property [get_pins $macro/clk] arrival_max_rise] $target $trial]

  # Put a second buffer behind the first where even the best net clocks the
  # SRAM early, because no net of a later arrival lies within reach
  set arrival [get_property [get_pins $macro/clk] arrival_max_rise]
  set delay_name ${buffer_name}_delay
  if {$target - $arrival > $macro_clock_tolerance && [$block findInst $delay_name] eq "NULL"} {
    add_macro_clock_delay $buffer $pin $delay_name $parasitics
    set delayed [get_property [get_pins $macro/clk] arrival_max_rise]
    if {abs($delayed - $target) < abs($arrival - $target)} {
      puts [format "macro clocks: %s behind a second buffer at %.1f ps" $macro $delayed]
    } else {
      remove_macro_clock_delay $buffer $pin $delay_name $parasitics
      puts [format "macro clocks: %s kept at %.1f ps, a second buffer gave %.1f ps" \
        $macro $arrival $delayed]
    }
  }
}

# Insert a buffer between an SRAM clock buffer and its pin, beside the first
proc add_macro_clock_delay {buffer pin delay_name parasitics} {
  global macro_clock_buffer macro_buffer_offset
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $delay_name]
  set delay_net [odb::dbNet_create $block ${delay_name}_net]
  $delay_net setSigType CLOCK
  set output_net [[$buffer findITerm Y] getNet]
  $pin disconnect
  [$delay findITerm A] connect $output_net
  [$delay findITerm Y] connect $delay_net
  $pin connect $delay_net
  lassign [$buffer getLocation] x y
  $delay setLocation [expr {$x + round($macro_buffer_offset * $dbu)}] $y
  $delay setPlacementStatus PLACED
  if {$parasitics eq "global_routing"} {
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -$parasitics
}

# Take the second buffer out again
proc remove_macro_clock_delay {buffer pin delay_name parasitics} {
  set block [ord::get_db_block]
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  set delay [$block findInst $delay_name]
  set delay_net [[$delay findITerm Y] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  $pin disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
  $pin connect $output_net
  if {$parasitics eq "global_routing"} {
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -$parasitics
}

# Move an SRAM clock buffer onto a tree net and time it
proc try_macro_clock {buffer net_name x y parasitics} {
  global macro_buffer_offset
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  if {[$input getNet] eq "NULL" || [[$input getNet] getName] ne $net_name} {
    $input disconnect
    $input connect [$block findNet $net_name]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delay [$block findInst [$buffer getName]_delay]
  if {$delay ne "NULL"} {
    $delay setLocation [expr {$x + round($macro_buffer_offset * [$block getDbUnitsPerMicron])}] $y
    $delay setPlacementStatus PLACED
  }
  if {$parasitics eq "global_routing"} {
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -$parasitics
}
