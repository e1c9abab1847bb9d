# Cell count of a netlist

lassign $argv netlist slvt_limit
puts "count: reading $netlist"

# Count the instances of each cell
set file [open $netlist]
set counts [dict create]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} {
    dict incr counts $cell
  }
}
close $file
if {[dict size $counts] == 0} {
  puts "count: FAIL, no cell instances in $netlist"
  exit 1
}

# Sort the cells into kinds and threshold voltages
set total 0
set macros 0
set flops 0
set gates 0
set by_vt [dict create L 0 R 0 SL 0]
set no_twin {}
dict for {cell count} $counts {
  if {[regexp {^fakeram} $cell]} {
    incr macros $count
    continue
  }
  incr total $count
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
    dict incr by_vt $vt $count
  }
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $count
  }
  if {[regexp {^ICG} $cell]} {
    incr gates $count
  }
  if {[regexp {^DFFHQx|^DFFLQx} $cell]} {
    lappend no_twin "$cell $count"
  }
}

# Report
puts [format "%-28s %8s" "Kind" "Cells"]
puts [format "%-28s %8d" "standard cells" $total]
puts [format "%-28s %8d" "macros" $macros]
puts [format "%-28s %8d" "flip-flops" $flops]
puts [format "%-28s %8d" "clock gates" $gates]
dict for {vt count} $by_vt {
  puts [format "%-28s %8d %6.1f%%" "Vt $vt" $count [expr {100.0 * $count / $total}]]
}
puts ""
foreach cell [lsort [dict keys $counts]] {
  puts [format "%-28s %8d" $cell [dict get $counts $cell]]
}

# Hold the netlist to the Vt limit and to scan twins
set slvt_share [expr {100.0 * [dict get $by_vt SL] / $total}]
set failed 0
if {$slvt_share >= $slvt_limit} {
  puts [format "count: FAIL, SLVT is %.1f%% of cells, limit %s%%" $slvt_share $slvt_limit]
  set failed 1
}
foreach item $no_twin {
  puts "count: FAIL, flop without a scan twin: $item"
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "count: %d cells, SLVT %.1f%% (limit %s%%)" $total $slvt_share $slvt_limit]
