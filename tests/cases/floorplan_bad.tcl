# ============================================================================
# floorplan_bad.tcl: placed database with floorplan faults
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Lane 1 weight list turned so that its pin edge faces west
lassign [lindex $macro_plan 1] pattern master_name
set inst [find_macro $pattern $master_name]
set box  [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R270
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM

# Beam-in bits 0 and 1 swapped
set places {}
foreach name [lrange $beam_pins 0 1] {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend places [list \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
}
foreach name [lrange $beam_pins 0 1] place [lreverse $places] {
  lassign $place x y width height
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x $y] \
    -pin_size [list $width $height] -force_to_die_boundary
}

# Core narrowed by ten sites from the frozen outline
set core [$block getCoreArea]
set narrowed [odb::Rect]
$narrowed init [$core xMin] [$core yMin] [expr {[$core xMax] - 10 * [ord::microns_to_dbu $site_width]}] [$core yMax]
$block setCoreArea $narrowed

# Synthesized cell area of release 1.0 (54.1% in the frozen outline)
[odb::dbDoubleProperty_find $block synth_cell_area_um2] setValue 722469.0

write_db $::env(BAD_ODB)
