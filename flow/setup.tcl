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
