# ============================================================================
# floorplan.tcl: frozen outline, rows and tracks
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(STAGE_INPUT)
link_design tbf
read_constraints

# ABC's buffers go before the area is counted
set cells_before [llength [get_cells -hierarchical *]]
remove_buffers
set cells_after [llength [get_cells -hierarchical *]]
puts "Buffers removed: [expr {$cells_before - $cells_after}], cells left: $cells_after"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

puts [format "Cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "Core %.2f x %.2f um, starting utilization %.1f%%, height over width %.3f" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_height / $core_width}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach {layer x_offset x_pitch y_offset y_pitch} $supply_tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

save_stage
