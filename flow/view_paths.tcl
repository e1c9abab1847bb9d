# Port paths of the block or of its timing model

set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set work_dir $::env(VIEW_WORK_DIR)
foreach lib [concat $::env(VIEW_LIB_FILES_$corner) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Read the routed block, or the model under a top that wires each port
# straight through
if {$design eq "block"} {
  read_db $::env(RESULTS_DIR)/final.odb
  read_spef $::env(VIEWS_DIR)/$::env(DESIGN).$corner.spef
} else {
  read_liberty $::env(VIEWS_DIR)/$::env(DESIGN).$corner.lib
  set netlist [open $::env(RESULTS_DIR)/final.v]
  set declarations {}
  set ports {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s.*?(\S+);$} $line -> direction name]} {
      lappend declarations $line
      lappend ports $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [open $work_dir/model_top.v w]
  puts $wrapper "module model_top ([join $ports {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $::env(DESIGN) u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work_dir/model_top.v
  link_design model_top
}

# Read the functional constraints with the port budgets counted from the
# clock edge at the ports, since the model has no register to count from.
# The model holds the block's inner exceptions, so its top keeps only the
# commands on ports and clocks. It keeps the derates too, because the
# model's delay arcs leave them out and its checks have them in.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
regsub -all {\\\n\s*} $text { } text
set sdc [open $work_dir/paths_${design}_$corner.sdc w]
foreach line [split $text \n] {
  if {$design eq "model" && [regexp {get_pins|get_cells|get_lib_cells} $line]} {
    continue
  }
  puts $sdc $line
}
close $sdc
read_sdc $work_dir/paths_${design}_$corner.sdc

# Report setup and hold of a few ports of each interface
foreach {direction port} {from beat_data[7] from q1_ready to q1_data[5] from ring_in_data[3] to ring_out_data[3]} {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "paths: no $check path $direction $port in the $design at $corner"
    }
    set path [lindex $paths 0]
    puts [format "paths: %s %-6s %-5s %-4s %-16s slack %8.1f ps" $corner $design $check $direction $port \
      [get_property $path slack]]
    report_checks -$direction [get_ports $port] -path_delay $delay -format full_clock
  }
}
