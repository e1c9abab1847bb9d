# Floorplan

set design_input $::env(RESULTS_DIR)/synth.v
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the core at the planned utilization and aspect
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $core_site] ne "NULL"} {
    set site [$lib findSite $core_site]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_target / $core_aspect)}]
set core_width [expr {$core_aspect * $core_height}]

# Round the core up to whole rows and tracks
set height_step [expr {8 * $row_height}]
set width_step $macro_grid_x
set core_height [expr {ceil($core_height / $height_step) * $height_step}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
puts [format "floorplan: planned core %.3f x %.3f um" $core_width $core_height]

# Keep a released outline, if the settings give one
if {[info exists kept_core_size]} {
  lassign $kept_core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die, rows and tracks
initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Keep signals off the mesh layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place macros, keep-outs and pins
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Insert taps, rows cut around the macros' halos
set ::env(TAP_CELL_NAME) $::env(TAP_CELL)
set ::env(MACRO_ROWS_HALO_X) $row_halo
set ::env(MACRO_ROWS_HALO_Y) $row_halo
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# Swap flops for their scan twins
source $flow_dir/scan.tcl
swap_scan_flops

# Save the stage
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
