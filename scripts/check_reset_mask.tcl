# Reset mask timing of a routed design

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "reset_mask: pass  $text"
  } else {
    puts "reset_mask: FAIL  $text"
    incr failures
  }
}

# Read the slow corner and the design
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set design $::env(CHECK_DATABASE)
if {![file exists $design]} {
  puts "reset_mask: FAIL  no design $design"
  exit 1
}
puts "reset_mask: reading $design"
read_db $design
if {![file exists $::env(CHECK_SPEF)]} {
  puts "reset_mask: FAIL  no parasitics $::env(CHECK_SPEF)"
  exit 1
}
puts "reset_mask: reading $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)

# Time through the asynchronous stages, which the timer skips by default,
# so that the bound on each reset pin also covers its mask
set sta_preset_clear_arcs_enabled 1
set ::clock_tree_built 1
read_sdc $::env(MASK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MASK_HOOK)] && $::env(MASK_HOOK) ne ""} {
  puts "reset_mask: sourcing $::env(MASK_HOOK)"
  source $::env(MASK_HOOK)
}

# Judge each reset pin's paths through its asynchronous stage. A register
# has the pin's bound of the constraints. A port's output delay belongs to
# the clock, not to the asynchronous assertion, so a port is judged by the
# arrival from the pin against the same bound.
set bound $::env(MASK_BOUND)
set report $::env(MASK_REPORT)
set handle [open $report w]
puts $handle [format "%-12s %10s %10s  %s" pin arrival slack endpoint]
foreach {pin synchronizer} {core_rst_n u_core_reset ring_rst_n u_ring_reset} {
  set stages [get_pins -quiet $synchronizer.stage2*/QN]
  if {[llength $stages] == 0} {
    result 0 "$pin: no output pin of $synchronizer.stage2"
    continue
  }
  set paths [find_timing_paths -from [get_ports $pin] -through $stages -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    result 0 "$pin: no timed path through [get_full_name $stages]"
    continue
  }
  foreach kind {register port} {
    set count 0
    set worst ""
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set arrival [get_property $path arrival]
      set is_port [expr {[get_property $endpoint direction] eq "output" && \
        [llength [get_ports -quiet [get_full_name $endpoint]]] == 1}]
      if {$is_port != ($kind eq "port")} {
        continue
      }
      if {$is_port} {
        set slack [expr {$bound - $arrival}]
      } else {
        set slack [get_property $path slack]
      }
      puts $handle [format "%-12s %10.1f %10.1f  %s" $pin $arrival $slack [get_full_name $endpoint]]
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_arrival $arrival
        set worst_endpoint [get_full_name $endpoint]
      }
    }
    if {$count == 0} {
      result 0 "$pin: no ${kind}s reached through its asynchronous stage"
      continue
    }
    result [expr {$worst >= 0}] [format "%s: %d %ss, worst slack %.1f ps, %.1f ps from the pin to %s" \
      $pin $count $kind $worst $worst_arrival $worst_endpoint]
  }
}
close $handle
puts "reset_mask: paths in $report"

if {$failures > 0} {
  puts "reset_mask: FAIL, $failures failed"
  exit 1
}
puts "reset_mask: PASS"
