# Constraints of one mode

set_thread_count $::env(THREADS)

# Read every corner with its parasitics, so that the port budgets count
# from a register near the mean clock arrival at all of them
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
  foreach lib [concat $::env(VIEW_LIB_FILES_$corner) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/final.odb
foreach corner $::env(VIEW_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN).$corner.spef
}

# Read the mode's constraints on the built tree, and fail on one that
# matches nothing
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(VIEW_MODE_SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING.*(not found|does nothing)} $sdc_messages]
if {$unmatched > 0} {
  error "views: $unmatched constraints in $::env(VIEW_MODE_SDC) match nothing"
}

# Write them resolved, with the units that their numbers are in. The
# driving cells name the library of the first corner read, so the library
# is dropped to let the file serve every corner.
write_sdc $::env(VIEW_SDC).body
set body [open $::env(VIEW_SDC).body]
set text [read $body]
close $body
file delete $::env(VIEW_SDC).body
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set sdc [open $::env(VIEW_SDC) w]
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc
puts "views: wrote $::env(VIEW_SDC) from $::env(VIEW_MODE_SDC)"
