# Drop counter ECO: patch and placement

set design_input $::env(ECO_START)
source [file dirname [info script]]/setup.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/scan.tcl
source $flow_dir/report.tcl

set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Names as the database keeps them, with escaped brackets
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list [eco_name $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

proc eco_is_kept {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(DFF|SDF|ICG|DLL|fakeram|TAPCELL|TIE)} $master] || [[$inst getMaster] isBlock]}]
}

proc eco_distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Time the start at the slow corner on its own parasitics
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports_dir/eco_start_slack.rpt
report_worst_slack -min >> $reports_dir/eco_start_slack.rpt
puts "eco: start [exec cat $reports_dir/eco_start_slack.rpt]"

# Note the arrival at the clock pin of every existing clock gate
set gate_sources {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend gate_sources [list $inst $arrival]
  }
}
puts "eco: [llength $gate_sources] existing clock gates with a timed clock pin"

# Take the fillers out, and keep the cells and nets of the start
remove_fillers
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# Read the patch
source $eco_dir/patch.tcl
set twins {}
foreach {plain twin} $scan_twins {
  dict set twins $plain $twin
}

# Make the new cells at their first places. Plain flops become their scan
# twins, and clock gates take the gate size of the settings.
set new_insts {}
set new_flops {}
set new_gates {}
foreach cell $eco_cells {
  lassign $cell name master_name x y
  if {[regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> kind vt]} {
    set master_name [dict get $twins $kind]_ASAP7_75t_$vt
  } elseif {[string match ICG* $master_name]} {
    set master_name $eco_clock_gate_cell
  }
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  if {[string match SDF* $master_name]} {
    lappend new_flops $inst
  } elseif {[string match ICG* $master_name]} {
    lappend new_gates $inst
  }
}
puts "eco: [llength $new_insts] cells made, [llength $new_flops] flops and [llength $new_gates] clock gates"

# Connect them, to new nets or to the nets of the database that the patch
# chose
set touched {}
foreach connection $eco_connections {
  lassign $connection name pin key
  set inst [eco_find_inst $name]
  if {[string match new:* $key]} {
    set net_name [string range $key 4 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
  } else {
    set net [eco_find_net [string range $key 4 end]]
  }
  [$inst findITerm $pin] connect $net
  dict set touched [$net getName] $net
}

# Move the changed inputs of existing registers to their new cones
set dead_candidates {}
foreach sink $eco_sinks {
  lassign $sink name pin key
  set iterm [[eco_find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  if {[string match new:* $key]} {
    set net [$block findNet [string range $key 4 end]]
  } else {
    set net [eco_find_net [string range $key 4 end]]
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  lappend dead_candidates $old_net
}

# Remove the gates that drive nothing now, back through their inputs.
# Registers, clock gates, macros, taps and ties stay.
set removed {}
proc eco_remove_dead {net} {
  global removed touched
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  foreach driver $drivers {
    if {[eco_is_kept $driver]} {
      return
    }
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    dict set touched [$input getName] $input
    eco_remove_dead $input
  }
}
foreach net [lsort -unique $dead_candidates] {
  eco_remove_dead $net
}
puts "eco: [llength $removed] gates removed"
set file [open $eco_dir/removed.txt w]
puts $file [join [lsort $removed] "\n"]
close $file

# Put each new clock gate among the registers that it clocks
foreach gate $new_gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Feed each new clock gate from the net of an existing gate nearby whose
# clock pin arrives nearest the target, and note the choice
set file [open $reports_dir/eco_clock_gates.txt w]
foreach gate $new_gates {
  lassign [$gate getLocation] x y
  set best ""
  foreach radius [list $eco_gate_radius [expr {2 * $eco_gate_radius}] [expr {8 * $eco_gate_radius}]] {
    foreach source $gate_sources {
      lassign $source inst arrival
      if {[eco_distance $inst $x $y] > $radius * $dbu} {
        continue
      }
      if {$best eq "" || abs($arrival - $eco_gate_arrival) < abs([lindex $best 1] - $eco_gate_arrival)} {
        set best $source
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "eco: no existing clock gate near [$gate getName]"
  }
  lassign $best inst arrival
  set clock_net [[$inst findITerm CLK] getNet]
  [$gate findITerm CLK] connect $clock_net
  dict set touched [$clock_net getName] $clock_net
  puts $file [format "%s CLK on %s, the net of %s at %.1f ps, %.1f um away" [$gate getName] \
    [$clock_net getName] [$inst getName] $arrival [expr {[eco_distance $inst $x $y] / double($dbu)}]]
}
close $file
puts "eco: [exec cat $reports_dir/eco_clock_gates.txt]"

# Give each new flop the scan enable of the nearest existing flop
set start_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend start_flops [list $x $y $inst]
  }
}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach item $start_flops {
    lassign $item fx fy inst
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set enable [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  dict set touched [$enable getName] $enable
}

# Find the links of each chain from its scan input: a flop's output
# reaches the next flop's scan input, through buffers, inverters or a lockup
# latch
proc eco_next_in_chain {net} {
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list $inst $iterm]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list $inst $iterm]
      }
      if {[regexp {^(BUF|HB|INV)} $master] && ![string match scan_out_buffer* [$inst getName]]} {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set links {}
  set length 0
  set domain core
  while {1} {
    set next [eco_next_in_chain $net]
    if {[llength $next] == 0} {
      break
    }
    lassign $next inst iterm
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set domain ring
      set net [[$inst findITerm Q] getNet]
      set previous ""
      continue
    }
    if {$previous ne "" && $domain eq "core" && [dict exists $start_insts [$inst getName]]} {
      lassign [$previous getLocation] fx fy
      lassign [$inst getLocation] tx ty
      lappend links [list [expr {($fx + $tx) / 2}] [expr {($fy + $ty) / 2}] $previous $inst $iterm]
    }
    incr length
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $chain $links
  puts "eco: chain $chain has $length flops and [llength $links] links open to new flops"
}

# Put each new flop on a chain, the nearest chains first, with the same
# number of new flops on each chain
set pairs {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  dict for {chain links} $chains {
    set nearest ""
    foreach link $links {
      lassign $link mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend pairs [list $nearest $chain $flop]
  }
}
set assigned {}
set filled {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance chain flop
  if {[dict exists $assigned $flop] || ([dict exists $filled $chain] && [dict get $filled $chain] >= $eco_flops_per_chain)} {
    continue
  }
  dict set assigned $flop $chain
  dict incr filled $chain
}
if {[dict size $assigned] != [llength $new_flops]} {
  error "eco: [dict size $assigned] of [llength $new_flops] new flops found a chain"
}

# Insert each new flop into the nearest free link of its chain
set used {}
set file [open $reports_dir/eco_scan.txt w]
foreach flop $new_flops {
  set chain [dict get $assigned $flop]
  lassign [$flop getLocation] x y
  set best ""
  foreach link [dict get $chains $chain] {
    lassign $link mx my from to iterm
    if {[dict exists $used [$to getName]]} {
      continue
    }
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $link]
    }
  }
  lassign $best distance link
  lassign $link mx my from to iterm
  dict set used [$to getName] 1
  set link_net [$iterm getNet]
  $iterm disconnect
  [$flop findITerm SI] connect $link_net
  set out_net [[$flop findITerm QN] getNet]
  $iterm connect $out_net
  dict set touched [$link_net getName] $link_net
  dict set touched [$out_net getName] $out_net
  puts $file [format "chain %d: %s between %s and %s, %.1f um from the link" $chain [$flop getName] \
    [$from getName] [$to getName] [expr {$distance / double($dbu)}]]
}
close $file
puts "eco: new flops on chains, [dict values $filled]"

# Size and buffer the new logic on placement estimates. The cells of the
# start, and every net of the start that the patch left alone, stay as
# they are.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "eco: $kept_nets nets and [dict size $start_insts] cells of the start held"
set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
record_added eco design {
  repair_design
}
if {$::env(PNR_ECO_HOOKS) ne ""} {
  source $::env(PNR_ECO_HOOKS)
}
record_added eco setup {
  repair_timing -setup -setup_margin $eco_place_setup_margin {*}$eco_setup_repair_options
}
puts "eco: [expr {[llength [$block getInsts]] - $before_repair}] cells added by repair"
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}

# Place the new cells with every cell of the start locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

# Drop the wires of every net whose pins changed, for the router
set file [open $eco_dir/touched.txt w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
puts "eco: [dict size $touched] nets to route"

# Save the stage
write_db $eco_dir/1_place.odb

# Time the placed change at the slow corner, on placement estimates for
# every net
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} \
  > $reports_dir/eco_place_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count > $reports_dir/eco_place_hold.rpt
report_worst_slack -max > $reports_dir/eco_place_slack.rpt
report_tns >> $reports_dir/eco_place_slack.rpt
report_worst_slack -min >> $reports_dir/eco_place_slack.rpt
puts "eco: placed [exec cat $reports_dir/eco_place_slack.rpt]"

# Clock arrivals at every register and macro clock pin, on the same
# estimates
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
puts [format "eco: placed, core_clk at %d register clock pins from %.1f to %.1f ps, skew %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] \
  [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
set new_arrivals {}
foreach flop $new_flops {
  lappend new_arrivals [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
}
set new_arrivals [lsort -real $new_arrivals]
puts [format "eco: placed, new flops' clock pins from %.1f to %.1f ps" [lindex $new_arrivals 0] [lindex $new_arrivals end]]
set new_names {}
foreach flop $new_flops {
  dict set new_names [string map {\\ ""} [$flop getName]] 1
}
set old_arrivals {}
foreach item $arrivals {
  set owner [string map {\\ ""} [string range [lindex $item 1] 0 end-4]]
  if {![dict exists $new_names $owner]} {
    lappend old_arrivals [lindex $item 0]
  }
}
puts [format "eco: placed, existing register clock pins from %.1f to %.1f ps on the same estimates" \
  [lindex $old_arrivals 0] [lindex $old_arrivals end]]
