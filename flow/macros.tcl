# ============================================================================
# macros.tcl: SRAM columns, pin-edge keep-outs and gap blockages
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
open_stage

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# ----------------------------------------------------------------------------
# Macro query
# ----------------------------------------------------------------------------
set columns {west {} east {}}
foreach row $macro_plan {
  lassign $row pattern master_name column orientation
  set inst [find_macro $pattern $master_name]
  dict lappend columns $column [list $inst $orientation]
}

set unplanned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
    lappend unplanned $inst
  }
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Both columns hang from the north edge of the core. A rotated SRAM is as
# wide as its master is high. Bottom edges are snapped down to a row
# boundary and the west sides to the site grid.
set placed {}
foreach column {west east} {
  set top $core_ury
  foreach entry [dict get $columns $column] {
    lassign $entry inst orientation
    set master [$inst getMaster]
    set width  [ord::dbu_to_microns [$master getHeight]]
    set height [ord::dbu_to_microns [$master getWidth]]

    set y [expr {$core_lly + floor(($top - $height - $core_lly) / $row_height) * $row_height}]
    if {$column eq "west"} {
      set x $core_llx
    } else {
      set x [expr {$core_llx + floor(($core_urx - $width - $core_llx) / $site_width) * $site_width}]
    }
    if {$y < $core_lly} {
      error "[$inst getName] does not fit in the $column column: core height [format %.2f [expr {$core_ury - $core_lly}]] um"
    }

    $inst setOrient $orientation
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [um $x] || [$box yMin] != [um $y] || [$box getDX] != [um $width] || [$box getDY] != [um $height]} {
      error "[$inst getName] did not land at ($x, $y)"
    }
    lappend placed [list $inst $column $x $y $width $height]
    puts [format "%-45s %-5s %-4s at (%.2f, %.2f), %.2f x %.2f um" \
      [$inst getName] $column $orientation $x $y $width $height]

    set top [expr {$y - $macro_gap}]
  }
}

foreach inst $unplanned {
  if {[lsearch -index 0 $placed $inst] < 0} {
    error "macro [$inst getName] is not in the plan"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and blockages
# ----------------------------------------------------------------------------
# A hard keep-out strip runs along each pin edge: east of the west column,
# west of the east column. The gaps between stacked SRAMs, and any sliver up
# to the north edge of the core, are blocked for cells as well.
foreach column {west east} {
  set stack [lsearch -all -inline -index 1 $placed $column]
  set above $core_ury
  foreach entry $stack {
    lassign $entry inst - x y width height
    if {$column eq "west"} {
      set keepout [list [expr {$x + $width}] $y [expr {$x + $width + $pin_keepout}] [expr {$y + $height}]]
      set span    [list $x [expr {$x + $width + $pin_keepout}]]
    } else {
      set keepout [list [expr {$x - $pin_keepout}] $y $x [expr {$y + $height}]]
      set span    [list [expr {$x - $pin_keepout}] [expr {$x + $width}]]
    }
    set blockage [odb::dbBlockage_create $block {*}[lmap value $keepout {um $value}]]
    puts "Keep-out of [$inst getName]: [lmap value $keepout {format %.2f $value}]"

    set gap_bottom [expr {$y + $height}]
    if {$above - $gap_bottom > 0.001} {
      set gap [list [lindex $span 0] $gap_bottom [lindex $span 1] $above]
      odb::dbBlockage_create $block {*}[lmap value $gap {um $value}]
      puts "Gap blockage above [$inst getName]: [lmap value $gap {format %.2f $value}]"
    }
    set above $y
  }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
cut_rows

save_stage
