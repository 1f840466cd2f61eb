# ============================================================================
# pins.tcl: stream pins on the north edge, the rest on the west edge
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
open_stage

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
set core  [$block getCoreArea]
set core_lly [ord::dbu_to_microns [$core yMin]]

# ----------------------------------------------------------------------------
# Free edge spans beside the SRAM columns
# ----------------------------------------------------------------------------
# The west column ends, with its keep-out, at west_column_edge and reaches
# down to west_column_bottom. The east column starts at east_column_edge.
set west_column_edge   0.0
set west_column_bottom $die_ury
set east_column_edge   $die_urx
foreach row $macro_plan {
  lassign $row pattern master_name column
  set box [[find_macro $pattern $master_name] getBBox]
  if {$column eq "west"} {
    set west_column_edge   [expr {max($west_column_edge, [ord::dbu_to_microns [$box xMax]] + $pin_keepout)}]
    set west_column_bottom [expr {min($west_column_bottom, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set east_column_edge [expr {min($east_column_edge, [ord::dbu_to_microns [$box xMin]] - $pin_keepout)}]
  }
}

# Pins go on the layer's tracks, spread evenly from first to last
proc spread_pins {names layer edge first last pitch} {
  set count [llength $names]
  set step  [expr {($last - $first) / double($count - 1)}]
  if {abs($step) < 2 * $pitch} {
    error "[llength $names] pins on the $edge edge need [expr {2 * $pitch * ($count - 1)}] um, [format %.2f [expr {abs($last - $first)}]] um free"
  }
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set index 0
  foreach name $names {
    set along [expr {round(($first + $index * $step) / $pitch) * $pitch}]
    if {$edge eq "north"} {
      set location [list $along [expr {$::die_ury - $::pin_length / 2.0}]]
      set size     [list $width $::pin_length]
    } else {
      set location [list [expr {$::pin_length / 2.0}] $along]
      set size     [list $::pin_length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
set middle [expr {$die_urx / 2.0}]

spread_pins $beam_pins $north_pin_layer north \
  [expr {$west_column_edge + $pin_margin}] [expr {$middle - $pin_margin}] $track_pitch_x

spread_pins $feed_pins $north_pin_layer north \
  [expr {$east_column_edge - $pin_margin}] [expr {$middle + $pin_margin}] $track_pitch_x

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
spread_pins $west_pins $west_pin_layer west \
  [expr {$core_lly + $pin_margin}] [expr {$west_column_bottom - $pin_margin}] $track_pitch_y

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------
set missing {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  error "ports without a planned place: $missing"
}

save_stage
