# Clock insertion delay and skew of a routed design

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "clock: pass  $text"
  } else {
    puts "clock: FAIL  $text"
    incr failures
  }
}

# Read the slow corner and the design. A database holds its own LEF views,
# a DEF needs them first.
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set design $::env(CHECK_DATABASE)
if {![file exists $design]} {
  puts "clock: FAIL  no design $design"
  exit 1
}
puts "clock: reading $design"
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  read_def $design
}

# Read the wires
if {![file exists $::env(CHECK_SPEF)]} {
  puts "clock: FAIL  no parasitics $::env(CHECK_SPEF)"
  exit 1
}
puts "clock: reading $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)

# Time the built tree in functional mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_HOOK)] && $::env(CLOCK_HOOK) ne ""} {
  puts "clock: sourcing $::env(CLOCK_HOOK)"
  source $::env(CLOCK_HOOK)
}

# Collect the clock pins of the macros, which the timer may not count as
# registers
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "clk"} {
        lappend macro_pins [get_pins [$inst getName]/clk]
      }
    }
  }
}
result [expr {[llength $macro_pins] == 12}] "[llength $macro_pins] macro clock pins found (12 expected)"

# Measure the latest rise arrival at every register and macro clock pin of
# each clock, late derate included
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set report [open $::env(CLOCK_REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -clock_pins]
  if {$name eq $::env(CLOCK_MACRO_CLOCK)} {
    set names [lmap pin $pins {get_full_name $pin}]
    foreach pin $macro_pins {
      if {[get_full_name $pin] ni $names} {
        lappend pins $pin
      }
    }
  }
  set arrivals {}
  set missing {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  result [expr {[llength $missing] == 0}] "$name: every clock pin has an arrival ([llength $missing] without: [lrange $missing 0 3])"
  if {[llength $arrivals] == 0} {
    result 0 "$name: no register clock pins"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 0]}]
    puts $report [format "%s %.1f %s" $name [lindex $item 0] [lindex $item 1]]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  puts [format "clock: %s at %d clock pins: %.1f to %.1f ps, mean %.1f ps" $name [llength $arrivals] \
    $earliest $latest $mean]
  puts "clock: $name earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1]"
  result [expr {$latest <= $insertion_limit}] [format "%s insertion delay %.1f ps, limit %s ps" $name $latest $insertion_limit]
  result [expr {$latest - $earliest <= $skew_limit}] \
    [format "%s skew %.1f ps, limit %s ps" $name [expr {$latest - $earliest}] $skew_limit]
}
close $report
puts "clock: arrivals of every pin in $::env(CLOCK_REPORT)"

# Count the tree cells between the clock port and each clock gate
proc tree_depth {iterm} {
  set depth 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return -1
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return $depth
    }
    incr depth
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set input $term
        break
      }
    }
    if {$input eq ""} {
      return $depth
    }
    set iterm $input
  }
}

# Report where the clock gates sit, by depth below the clock port
set levels {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set depth [tree_depth [$inst findITerm CLK]]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  dict lappend levels $depth $arrival
}
foreach depth [lsort -integer [dict keys $levels]] {
  set times [lsort -real [dict get $levels $depth]]
  puts [format "clock: %d clock gates below %d tree cells, clock pin arrival %.1f to %.1f ps" \
    [llength $times] $depth [lindex $times 0] [lindex $times end]]
}

if {$failures > 0} {
  puts "clock: $failures checks failed"
  exit 1
}
puts "clock: all checks passed"
