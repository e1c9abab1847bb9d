# Floorplan and scan check

set settings_dir [file normalize [file dirname [info script]]/../flow/settings]
source $settings_dir/floorplan.tcl
source $settings_dir/scan.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  puts "check: settings changed by $::env(CHECK_SETTINGS)"
  source $::env(CHECK_SETTINGS)
}

# The placed database, or another layout of the same floorplan
set design $::env(RESULTS_DIR)/4_place.odb
if {[info exists ::env(FLOORPLAN_DATABASE)] && $::env(FLOORPLAN_DATABASE) ne ""} {
  set design $::env(FLOORPLAN_DATABASE)
}
puts "check: reading $design"
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Record one result
proc result {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Outline against the synthesized area
set netlist [open $::env(RESULTS_DIR)/synth.v]
set cell_area 0.0
set db [ord::get_db]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      result 0 "netlist cell $cell has a view"
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $netlist
set utilization [expr {$cell_area / ($core_width * $core_height)}]
result [expr {abs($utilization - $core_utilization) <= 0.01}] \
  [format "starting utilization %.1f%% (planned %.0f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
result [expr {abs($core_width / $core_height - $core_aspect) <= 0.01 * $core_aspect}] \
  [format "core %.1f x %.1f um, aspect %.3f (planned %.2f)" $core_width $core_height \
    [expr {$core_width / $core_height}] $core_aspect]

# Macros by name
set banks [dict create]
set tables [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[regexp {u_queue_([0-3])[./]u_bank_([01])[./]} $name -> queue bank]} {
    dict set banks $queue $bank $inst
  } elseif {[regexp {u_descriptor_table_([0-3])[./]} $name -> table]} {
    dict set tables $table $inst
  }
}
result [expr {[llength $macros] == 12 && [dict size $banks] == 4 && [dict size $tables] == 4}] \
  "12 macros: 8 queue banks and 4 descriptor tables"

# Macros upright, fixed and inside the core
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result [expr {[$inst getOrient] eq "R0" && [$inst isFixed] && $inside}] \
    "[$inst getName] R0, fixed, inside the core ([$inst getOrient], [$inst getPlacementStatus])"
}

# Queue banks: rows on the north and south edges, east four fifths, queue
# order from the east, banks of a queue side by side
proc bank_box {queue bank} {
  global banks
  set box [[dict get $banks $queue $bank] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach {row queues edge} [list north $north_queues top south $south_queues bottom] {
  set order {}
  foreach queue $queues {
    foreach bank {1 0} {
      lassign [bank_box $queue $bank] x1 y1 x2 y2
      lappend order [list $x1 $queue $bank]
      if {$edge eq "top"} {
        set on_edge [expr {$core_top - $y2 < 0.3}]
      } else {
        set on_edge [expr {$y1 - $core_bottom < 0.3}]
      }
      result $on_edge "queue $queue bank $bank on the $row edge"
      result [expr {$x1 >= $core_left + 0.2 * $core_width}] \
        [format "queue %d bank %d in the east four fifths (west side at %.1f um)" $queue $bank $x1]
    }
  }
  set from_east [lmap item [lsort -real -decreasing -index 0 $order] {lindex $item 1}]
  set planned {}
  foreach queue $queues {
    lappend planned $queue $queue
  }
  result [expr {$from_east eq $planned}] "$row row from the east: queues $from_east (planned $planned)"
}

# Pin channel west of each bank, free of other macros
foreach queue {0 1 2 3} {
  foreach bank {0 1} {
    lassign [bank_box $queue $bank] x1 y1 x2 y2
    set free 1
    foreach other $macros {
      set box [$other getBBox]
      set ox2 [microns [$box xMax]]
      if {[microns [$box yMax]] > $y1 && [microns [$box yMin]] < $y2 && \
          $ox2 > $x1 - $bank_channel + 0.01 && $ox2 <= $x1} {
        set free 0
      }
    }
    result $free [format "queue %d bank %d has a %.0f um pin channel on its west side" $queue $bank $bank_channel]
  }
}

# Descriptor tables: one column east of the framer strip, west of the banks,
# table 0 at the north end
set column {}
foreach table {0 1 2 3} {
  set box [[dict get $tables $table] getBBox]
  lappend column [list [microns [$box xMin]] [microns [$box yMin]]]
}
set xs [lsort -unique -real [lmap item $column {lindex $item 0}]]
set ys [lmap item $column {lindex $item 1}]
set bank_west [lindex [lsort -real [lmap {queue bank} {0 0 1 0 2 0 3 0} {lindex [bank_box $queue $bank] 0}]] 0]
result [expr {[llength $xs] == 1 && [lindex $xs 0] >= $core_left + $framer_width && [lindex $xs 0] < $bank_west}] \
  "descriptor tables in one column east of the framer strip (x $xs)"
result [expr {$ys eq [lsort -real -decreasing $ys]}] "descriptor tables 0 to 3 from north to south"

# Keep-outs: no row under a macro or its halo, a soft blockage in each channel
set covered 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round(($row_halo - 0.01) * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo && \
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr covered
    }
  }
}
result [expr {$covered == 0}] "no row within $row_halo um of a macro ($covered found)"
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  }
}
result [expr {$channels >= 12}] "soft blockages over the pin channels ($channels)"

# Pins by edge, layer and order
set die [$block getDieArea]
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
}
proc edge_of {x y} {
  global die
  set tolerance 0.5
  if {$x < [microns [$die xMin]] + $tolerance} { return west }
  if {$x > [microns [$die xMax]] - $tolerance} { return east }
  if {$y < [microns [$die yMin]] + $tolerance} { return south }
  if {$y > [microns [$die yMax]] - $tolerance} { return north }
  return inside
}
set row_west [expr {$bank_west - $bank_channel}]
set pin_groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_place $name] x y layer
  set edge [edge_of $x $y]
  switch -regexp -- $name {
    {^core_(clk|rst_n)$} {
      set ok [expr {$edge eq "south" && $x < $core_left + 10.0}]
      set group clock
    }
    {^beat_} {
      set ok [expr {$edge eq "west"}]
      set group beat
    }
    {^q[0-3]_} {
      set ok [expr {$edge eq "east"}]
      set group [string range $name 0 1]
    }
    {^ring_} {
      set ok [expr {$edge eq "north" && $x < $row_west}]
      set group ring
    }
    {^(test_mode|scan_|bist_)} {
      set ok [expr {$edge eq "south" && $x < $row_west}]
      set group test
    }
    default {
      set ok 0
      set group other
    }
  }
  if {$edge in {west east}} {
    set layer_ok [expr {$layer eq $pin_layer_vertical_edges}]
  } else {
    set layer_ok [expr {$layer eq $pin_layer_horizontal_edges}]
  }
  dict lappend pin_groups $group [list $name $x $y $edge $ok $layer_ok]
}
dict for {group pins} $pin_groups {
  set wrong [lmap pin $pins {expr {[lindex $pin 4] && [lindex $pin 5] ? [continue] : [lindex $pin 0]}}]
  result [expr {[llength $wrong] == 0}] "[llength $pins] $group pins on their edge and layer [lrange $wrong 0 3]"
}

# Beat pins in byte order from the north end
set beat_y {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend beat_y [lindex [pin_place "beat_data\[$bit\]"] 1]
}
result [expr {$beat_y eq [lsort -real -decreasing $beat_y]}] "beat_data in byte order, byte 0 at the north end"

# Queue ports from q0 at the north end to q3 at the south end
set ordered 1
for {set queue 1} {$queue < 4} {incr queue} {
  set lowest [tcl::mathfunc::min {*}[lmap pin [dict get $pin_groups q[expr {$queue - 1}]] {lindex $pin 2}]]
  set highest [tcl::mathfunc::max {*}[lmap pin [dict get $pin_groups q$queue] {lindex $pin 2}]]
  if {$highest >= $lowest} {
    set ordered 0
  }
}
result $ordered "queue ports q0 to q3 from north to south"

# Routing layers: signals up to M7, M8 and M9 for supplies only
set tech [ord::get_db_tech]
lassign [split $signal_layers -] low_layer high_layer
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
result [expr {$high_layer eq "M7" && [[$tech findLayer $low_layer] getRoutingLevel] >= 1}] \
  "signal layers $signal_layers, top M7"
set mesh_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $high_level} {
        incr mesh_signal
      }
    }
  }
}
set mesh_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend mesh_layers [[$box getTechLayer] getName]
      }
    }
  }
}
result [expr {$mesh_signal == 0 && "M8" in $mesh_layers && "M9" in $mesh_layers}] \
  "M8 and M9 carry the supply mesh and no signal"

# Follow a net back to the flop or port that drives it, through buffers
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    # The layout may resize a lockup latch after placement, so a final
    # database can hold another drive strength of the same latch
    set lockup_kind [regsub {x[0-9p]+_} $::scan_lockup_cell {x*_}]
    if {[string match $lockup_kind [[$inst getMaster] getName]] && [string match scan_lockup_* [$inst getName]]} {
      set ::lockup_seen 1
      set net [[$inst findITerm D] getNet]
      continue
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      return [list cell $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Tell the clock domain of a flop by its name
proc domain_of {inst} {
  foreach pattern $::scan_ring_domain {
    if {[regexp $pattern [$inst getName]]} {
      return ring
    }
  }
  return core
}

# Scan chains: walk each back from scan_out to scan_in, and count the
# domain changes that have no lockup latch
set on_chain [dict create]
set lengths {}
set broken {}
set unlocked 0
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set driver [expr {$out eq "NULL" ? {} : [driver_of [$out getNet]]}]
  set length 0
  while {[lindex $driver 0] eq "flop"} {
    set flop [lindex $driver 1]
    if {[dict exists $on_chain [$flop getName]]} {
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set ::lockup_seen 0
    set driver [driver_of [[$flop findITerm SI] getNet]]
    if {$::lockup_seen} {
      incr lockups
    }
    if {[lindex $driver 0] eq "flop" && [domain_of [lindex $driver 1]] ne [domain_of $flop] && !$::lockup_seen} {
      incr unlocked
    }
  }
  if {$driver ne [list port "scan_in\[$chain\]"]} {
    lappend broken $chain
  }
  lappend lengths $length
}
result [expr {[llength $broken] == 0}] "$scan_chain_count chains run from scan_in to scan_out (broken: $broken)"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {$longest - $shortest <= 1}] "chains balanced within one flop ($shortest to $longest)"
result [expr {$unlocked == 0}] "every change of clock domain on a chain has a lockup latch ($lockups latches, $unlocked changes without)"

# Every scan flop on a chain, every other flop listed as excluded
set missing 0
set listed {}
set unlisted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL"} {
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set excluded 0
    foreach {pattern reason} $scan_exclude {
      if {[regexp $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} {
      lappend listed [$inst getName]
    } else {
      lappend unlisted [$inst getName]
    }
  }
}
result [expr {$missing == 0}] "every scan flop is on a chain ([dict size $on_chain] on chains, $missing off)"
result [expr {[llength $unlisted] == 0}] "every flop off the chains is a listed synchronizer stage [lrange $unlisted 0 3]"
puts "check: flops left off the chains:"
foreach name [lsort $listed] {
  puts "check:   $name"
}

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
