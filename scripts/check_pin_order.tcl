# Pin order check against the pin plan

set csv_file [lindex $argv 0]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
puts "pins: checking $csv_file against $flow_dir/pins.tcl"

# Stand in for the database that pins.tcl reads. Only the side and layer
# of each place_pin call count here, not the positions.
proc stub_block {method args} {
  switch $method {
    findBTerm { return stub_port }
    getBTerms { return {} }
  }
}
proc stub_macro {method} { return stub_box }
proc stub_box {method} { return 0 }
proc suppress_message {args} {}

# Record each place_pin call with the side and group of its place_edge call
set planned [dict create]
set groups {}
proc place_pin {args} {
  global planned groups
  upvar 1 side side index index
  set name [lindex $args [lsearch -exact $args -pin_name]+1]
  set layer [lindex $args [lsearch -exact $args -layer]+1]
  if {$index == 0} {
    lappend groups {}
  }
  lset groups end [concat [lindex $groups end] [list $name]]
  dict set planned $name [list $side $layer]
}

# Run the pin plan with its settings, without its reports, whose
# positions are the stand-in's
source $flow_dir/settings/floorplan.tcl
set block stub_block
set dbu 1000
set die_width 100.0
set die_height 100.0
set core_top 90.0
set core_bottom 10.0
set row_west 50.0
set banks [dict create]
foreach queue {0 1 2 3} {
  foreach bank {0 1} {
    dict set banks $queue $bank stub_macro
  }
}
rename puts plan_puts
proc puts {args} {}
source $flow_dir/pins.tcl
rename puts {}
rename plan_puts puts
puts "pins: pins.tcl places [dict size $planned] pins in [llength $groups] groups"

# Read the pin order
set file [open $csv_file]
gets $file header
if {$header ne "edge,index,pin,direction,layer,x_um,y_um"} {
  puts "pins: FAIL, $csv_file has no pin order header"
  exit 1
}
set placed [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line ,] edge index name direction layer x y
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    puts "pins: FAIL, cannot read line: $line"
    exit 1
  }
  dict set placed $name [list $edge $layer [expr {$edge in {north south} ? $x : $y}]]
}
close $file

# Compare the edge and layer of every pin
set faults 0
dict for {name place} $placed {
  if {![dict exists $planned $name]} {
    puts "pins: $name is not in pins.tcl"
    incr faults
    continue
  }
  lassign $place edge layer
  lassign [dict get $planned $name] planned_edge planned_layer
  if {$edge ne $planned_edge} {
    puts "pins: $name is on the $edge edge, pins.tcl puts it on the $planned_edge edge"
    incr faults
  }
  if {$layer ne $planned_layer} {
    puts "pins: $name is on $layer, pins.tcl puts it on $planned_layer"
    incr faults
  }
}
set missing {}
foreach name [dict keys $planned] {
  if {![dict exists $placed $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts "pins: [llength $missing] pins of pins.tcl are missing, first [lindex $missing 0]"
  incr faults
}

# Check that each group runs one way along its edge, in the plan's order
foreach group $groups {
  set positions {}
  foreach name $group {
    if {[dict exists $placed $name]} {
      lappend positions [list $name [lindex [dict get $placed $name] 2]]
    }
  }
  set step 0
  for {set i 1} {$i < [llength $positions]} {incr i} {
    lassign [lindex $positions [expr {$i - 1}]] previous_name previous
    lassign [lindex $positions $i] name position
    set this_step [expr {$position > $previous ? 1 : ($position < $previous ? -1 : 0)}]
    if {$this_step == 0 || ($step != 0 && $this_step != $step)} {
      puts "pins: $name is out of order after $previous_name"
      incr faults
      break
    }
    set step $this_step
  }
}

if {$faults > 0} {
  puts "pins: FAIL, $faults faults in $csv_file"
  exit 1
}
puts "pins: PASS, [dict size $placed] pins on the edges and layers of pins.tcl, in order"
