# Macro placement

# Snap a coordinate down onto a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the macros by name
set banks [dict create]
set descriptors [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_queue_([0-3])[./]u_bank_([01])[./]} $name -> queue bank]} {
    dict set banks $queue $bank $inst
  } elseif {[regexp {u_descriptor_table_([0-3])[./]} $name -> table]} {
    dict set descriptors $table $inst
  } else {
    error "macros: $name is in no planned place"
  }
}
if {[dict size $banks] != 4 || [dict size $descriptors] != 4} {
  error "macros: found [dict size $banks] queues with banks and [dict size $descriptors] descriptor tables, not 4 and 4"
}

# Read the core edges
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Place a macro upright and fix it
proc place_upright {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at %.3f %.3f R0" [$inst getName] $x $y]
}

# Place the queue banks in rows along the north and south edges, from the
# east edge westward, each bank with its pin channel on its west side
set bank_width [expr {[[[dict get $banks 0 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks 0 0] getMaster] getHeight] / double($dbu)}]
set channels {}
foreach {row queues y} [list \
    north $north_queues [snap [expr {$core_top - $bank_height}] $macro_grid_y] \
    south $south_queues $core_bottom] {
  set x_right $core_right
  foreach queue $queues {
    foreach bank {1 0} {
      set x [snap [expr {$x_right - $bank_width}] $macro_grid_x]
      place_upright [dict get $banks $queue $bank] $x $y
      set x_right [expr {$x - $bank_channel}]
      lappend channels [list $x_right $y $x [expr {$y + $bank_height}]]
    }
  }
}
set row_west $x_right

# Stack the descriptor tables in a column east of the framer strip, table 0
# at the north end, pins facing west across their channel
set table_height [expr {[[[dict get $descriptors 0] getMaster] getHeight] / double($dbu)}]
set column_height [expr {4 * $table_height + 3 * $descriptor_gap}]
set x [snap [expr {$core_left + $framer_width + $descriptor_channel}] $macro_grid_x]
set y_top [expr {($core_bottom + $core_top + $column_height) / 2.0}]
foreach table {0 1 2 3} {
  set y [snap [expr {$y_top - ($table + 1) * $table_height - $table * $descriptor_gap}] $macro_grid_y]
  place_upright [dict get $descriptors $table] $x $y
  lappend channels [list [expr {$x - $descriptor_channel}] $y $x [expr {$y + $table_height}]]
}

# Keep global placement out of the pin channels, which hold only buffers later
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
puts [format "macros: %d pin channels kept free, macro rows start at x %.3f" [llength $channels] $row_west]
