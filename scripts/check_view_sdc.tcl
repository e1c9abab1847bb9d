# Stand-alone constraints check

set sdc_file $::env(CHECK_SDC)
puts "sdc: checking $sdc_file against $::env(CHECK_NETLIST)"
set faults 0

# Look for sourced files, paths of this machine and variables
set file [open $sdc_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[;\[]\s*)source\s} $line]} {
    puts "sdc: line $number sources a file: $line"
    incr faults
  }
  if {[regexp {(^|[\s\{\"])/[A-Za-z]} $line]} {
    puts "sdc: line $number names a path: $line"
    incr faults
  }
  if {[regexp {\s-library\s} $line]} {
    puts "sdc: line $number names a library of one corner: $line"
    incr faults
  }
  if {[regexp {(^|[\s\[])\$[A-Za-z:]} $line]} {
    puts "sdc: line $number reads a variable: $line"
    incr faults
  }
}
close $file

# Read it against the netlist in a fresh session, and count every warning
# and error
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
utl::teeStringBegin
set failed [catch {read_sdc $sdc_file} message]
set sdc_messages [utl::teeStringEnd]
if {$failed} {
  puts "sdc: reading stopped: $message"
  incr faults
}
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_messages]
if {$warnings > 0} {
  puts "sdc: $warnings warnings while reading"
  incr faults
}
puts "sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

if {$faults > 0} {
  puts "sdc: FAIL, $faults faults in $sdc_file"
  exit 1
}
puts "sdc: PASS, $sdc_file reads cleanly"
