# Design setup

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# Read the kit's views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

# Read the slow corner, and the fast one too in the stages that repair hold
if {[info exists timing_corners] && "fast" in $timing_corners} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# Read the netlist or the last stage's database, whose routing layers
# are not kept in it
source $flow_dir/settings/floorplan.tcl
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_verilog $design_input
  link_design $::env(DESIGN)
}

# Read the constraints, with their clock margins and derates, and fail on
# one that matches nothing
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING.*(not found|does nothing)} $sdc_messages]
if {$unmatched > 0} {
  error "setup: $unmatched constraints in $::env(FLOW_SDC) match nothing"
}

# Read the wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# Bar the cells that the kit keeps out of layout
set_dont_use $::env(DONT_USE_CELLS)

# Run the router's own settings for this stage
if {$::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Run a repair command and record the cells that it added, one name a line,
# in reports/added_STAGE_STEP.txt, for the breakdown of the repair cells
set ::recorded_steps {}
proc record_added {stage step body} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  uplevel 1 $body
  set path $::reports_dir/added_${stage}_${step}.txt
  set file [open $path [expr {"$stage $step" in $::recorded_steps ? "a" : "w"}]]
  lappend ::recorded_steps "$stage $step"
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $file [$inst getName]
      incr added
    }
  }
  close $file
  puts "record: $stage $step added $added cells"
}

# Repair hold with the kit's hold cells free, and bar them again after. The
# router's own settings may add options (hold_repair_options).
if {![info exists ::hold_repair_options]} {
  set ::hold_repair_options {}
}
proc repair_hold_with_cells {margin} {
  set cells [get_lib_cells $::hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $cells
}

# Check that every supply pin of every instance is on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        puts "setup: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "setup: $open supply pins are unconnected"
  }
  puts "setup: every supply pin is connected"
}
