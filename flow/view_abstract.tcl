# Abstract of the block

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]

# Add the M8 straps to the supply pins, which the grid puts on M9 alone,
# and take the straps and their vias off M8 and M9, so that the abstract
# blocks M1 to M7 and leaves the mesh layers to the pins. This changes the
# session's copy of the database alone.
foreach name {VDD VSS} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getTopLayer] getName] in {M8 M9}} {
          odb::dbSBox_destroy $shape
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "M8"} {
        odb::dbBox_create $pin $m8 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr straps
      }
      if {$layer in {M8 M9}} {
        odb::dbSBox_destroy $shape
      }
    }
  }
  puts "views: $name pin takes $straps M8 straps"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "views: wrote $::env(VIEW_LEF)"
