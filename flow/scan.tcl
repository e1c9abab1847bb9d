# Scan insertion

source [file dirname [info script]]/settings/scan.tcl

# Tell whether a flop stays off the chains
proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap each plain flop for its scan twin in place, with its enable on scan_en.
# The twin has more pins, so the instance is made anew under the same name.
proc swap_scan_flops {} {
  global scan_twins reports_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set excluded {}
  set report [open $reports_dir/scan_excluded.txt w]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> kind vt]} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name] || ![dict exists $scan_twins $kind]} {
      if {![scan_excluded $name]} {
        error "scan: $name ($master_name) has no scan twin and is not listed as excluded"
      }
      puts $report "$name $master_name"
      lappend excluded $name
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $kind]_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  close $report
  puts "scan: $swapped flops swapped for scan twins, [llength $excluded] left off the chains"
}

# Stitch the scan flops into chains by location: a serpentine over bands
# of rows from the southwest corner, cut into chains that differ by at
# most one flop
proc stitch_scan_chains {} {
  global scan_chain_count scan_band_height reports_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($scan_band_height * $dbu)}]

  # Collect the scan flops with their band and place
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [scan_excluded [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $along $inst]
  }
  # lsort keeps the order of equal keys, so bands stay ordered along x
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set base [expr {$total / $scan_chain_count}]
  set longer [expr {$total % $scan_chain_count}]

  # Link each chain from its scan_in port to its scan_out port
  set report [open $reports_dir/scan_chains.txt w]
  set index 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $longer ? 1 : 0)}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    puts $report "chain $chain length $length"
    for {set i 0} {$i < $length} {incr i} {
      set flop [lindex $flops $index 2]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
      puts $report "  [$flop getName]"
      incr index
    }

    # Move scan_out from its tie cell to the last flop
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set ties {}
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous
  }
  close $report
  puts "scan: $total flops on $scan_chain_count chains of $base to [expr {$base + ($longer ? 1 : 0)}]"
}
