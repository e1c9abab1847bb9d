# Scan insertion

source [file dirname [info script]]/settings/scan.tcl

# Give the reason that a flop stays off the chains, or nothing
proc scan_excluded {name} {
  global scan_exclude
  foreach {pattern reason} $scan_exclude {
    if {[regexp $pattern $name]} {
      return $reason
    }
  }
  return ""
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
    set reason [scan_excluded $name]
    if {$reason ne "" || ![dict exists $scan_twins $kind]} {
      if {$reason eq ""} {
        error "scan: $name ($master_name) has no scan twin and is not listed as excluded"
      }
      puts $report "$name $master_name: $reason"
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

# Remove a net that no port or cell reads, with its drivers, and so on
# back through the nets that those drivers read
proc remove_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# Stitch the scan flops into chains: a serpentine from the southwest corner
# over the clock nets that the flops hang on, so that each link joins two
# flops under one clock gate wherever it can, the ring domain's flops last,
# cut into chains that differ by at most one flop. The flops of one clock
# net follow a serpentine of their own over bands of rows.
proc serpentine_key {x y band} {
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc stitch_scan_chains {} {
  global scan_chain_count scan_band_height scan_ring_domain scan_lockup_cell scan_out_buffer reports_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($scan_band_height * $dbu)}]

  # Collect the scan flops of each domain by clock net, with their places
  set groups [dict create core {} ring {}]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [scan_excluded [$inst getName]] ne ""} {
      continue
    }
    set domain core
    foreach pattern $scan_ring_domain {
      if {[regexp $pattern [$inst getName]]} {
        set domain ring
      }
    }
    set clock [[$inst findITerm CLK] getNet]
    set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    lassign [$inst getLocation] x y
    dict update groups $domain members {
      dict lappend members $clock_name [list $x $y $inst $domain $clock_name]
    }
  }

  # Order the clock nets of each domain along the serpentine by the centre
  # of their flops, and the flops of each net along their own serpentine
  set flops {}
  set nets 0
  foreach domain {core ring} {
    set keyed {}
    dict for {clock_name members} [dict get $groups $domain] {
      set sum_x 0
      set sum_y 0
      set low_y {}
      foreach member $members {
        lassign $member x y
        incr sum_x $x
        incr sum_y $y
        if {$low_y eq "" || $y < $low_y} {
          set low_y $y
        }
      }
      set count [llength $members]
      lassign [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band] row along
      set ordered {}
      foreach member $members {
        lassign $member x y
        lassign [serpentine_key $x [expr {$y - $low_y}] $band] member_row member_along
        lappend ordered [list $member_row $member_along $member]
      }
      set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
      lappend keyed [list $row $along $clock_name $ordered]
      incr nets
    }
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
      foreach member [lindex $group 3] {
        lassign [lindex $member 2] x y inst domain clock_name
        lappend flops [list $clock_name $inst $domain]
      }
    }
  }
  set total [llength $flops]
  set base [expr {$total / $scan_chain_count}]
  set longer [expr {$total % $scan_chain_count}]

  # Link each chain from its scan_in port to its scan_out port, with a
  # lockup latch where the domain changes
  set report [open $reports_dir/scan_chains.txt w]
  set index 0
  set lockups 0
  set lockup_master [$db findMaster $scan_lockup_cell]
  set buffer_master [$db findMaster $scan_out_buffer]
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
    set last_flop ""
    set last_domain ""
    for {set i 0} {$i < $length} {incr i} {
      lassign [lindex $flops $index] clock_name flop domain

      # Hold the data of the last core flop for half a cycle on its own clock
      if {$last_domain ne "" && $domain ne $last_domain} {
        set name "scan_lockup_$chain"
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[$flop getLocation]
        $latch setPlacementStatus PLACED
        puts $report "  $name lockup latch from $last_domain to $domain"
        incr lockups
      }

      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
      puts $report "  [$flop getName] $domain $clock_name"
      set last_flop $flop
      set last_domain $domain
      incr index
    }

    # Move scan_out from its tie cells to a buffer after the last flop
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dead_net $tied
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out_$chain"]
    }
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
  }
  close $report
  set crossings 0
  for {set index 1} {$index < $total} {incr index} {
    if {[lindex $flops $index 0] ne [lindex $flops [expr {$index - 1}] 0]} {
      incr crossings
    }
  }
  puts "scan: $total flops on $scan_chain_count chains of $base to [expr {$base + ($longer ? 1 : 0)}], [dict size $groups] domains, $nets clock nets, $lockups lockup latches"
  puts "scan: $crossings of the serpentine's [expr {$total - 1}] steps change clock net"
}
