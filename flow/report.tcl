# Stage reports

# Measure the clock arrival at every register and SRAM clock pin of
# core_clk at the slow corner, late derate included. The ring node and its
# reset synchronizer take core_clk only while shifting, so they are left out.
proc clock_arrivals {{with_macros 1}} {
  set arrivals {}
  set macro_pins {}
  if {$with_macros} {
    set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
  }
  foreach pin [concat [all_registers -clock core_clk -clock_pins] $macro_pins] {
    set name [get_full_name $pin]
    if {[string match u_ring_* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

# Write a stage's timing, tree, area and router reports and print their
# figures
proc report_stage {stage {drc_report ""}} {
  global reports_dir report_path_count

  # Paths of each group, setup at the slow corner and hold at the fast one
  report_checks -path_delay max -scenes slow -group_path_count $report_path_count \
    -fields {slew cap fanout} > $reports_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count $report_path_count \
    -fields {slew cap fanout} > $reports_dir/${stage}_hold.rpt
  report_checks -path_delay max -scenes slow -group_path_count 1 -format end \
    > $reports_dir/${stage}_groups.rpt
  report_checks -path_delay min -scenes fast -group_path_count 1 -format end \
    >> $reports_dir/${stage}_groups.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/${stage}_limits.rpt

  # Sum up slack, tree and area
  set summary [open $reports_dir/${stage}_summary.rpt w]
  puts $summary "setup worst slack [format %.1f [sta::worst_slack -max]] ps"
  puts $summary "setup total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
  puts $summary "hold worst slack [format %.1f [sta::worst_slack -min]] ps"
  puts $summary "hold total negative slack [format %.1f [sta::total_negative_slack -min]] ps"
  foreach corner $::timing_corners {
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $summary [format "%s worst slack at %s %.1f ps" $check $corner $worst]
    }
  }
  set arrivals [clock_arrivals]
  if {[dict size $arrivals] > 0} {
    set times [lsort -real [dict values $arrivals]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $summary [format "core_clk arrival at %d clock pins: %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
      [llength $times] [lindex $times 0] [lindex $times end] $mean \
      [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  if {$drc_report ne ""} {
    set markers [regexp -all -line {^violation type} [exec cat $drc_report]]
    puts $summary "router violations $markers"
  }
  close $summary
  report_design_area >> $reports_dir/${stage}_summary.rpt
  report_cell_usage >> $reports_dir/${stage}_summary.rpt
  report_clock_skew >> $reports_dir/${stage}_summary.rpt
  puts "$stage: [exec cat $reports_dir/${stage}_summary.rpt]"
}
