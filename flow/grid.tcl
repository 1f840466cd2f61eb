# ============================================================================
# grid.tcl: supply grid for cells and rotated SRAMs
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
open_stage

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# SRAM supply bands
# ----------------------------------------------------------------------------
# On a rotated SRAM every supply pin is a set of Metal4 bars running east to
# west. A vertical strap meets every bar of a pin only inside the x range
# that all its bars share, so each pin needs one TopMetal1 strap of its net
# inside that band.
set bands {}
set logic_west $core_llx
set logic_east [ord::dbu_to_microns [$core xMax]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orientation [$inst getOrient]
  if {$orientation ni {R90 R270}} {
    error "[$inst getName] is $orientation, the grid expects R90 or R270"
  }
  set left   [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set right  [ord::dbu_to_microns [[$inst getBBox] xMax]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$orientation eq "R90"} {
    set logic_west [expr {max($logic_west, $right + $pin_keepout)}]
  } else {
    set logic_east [expr {min($logic_east, $left - $pin_keepout)}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set low  -1e9
    set high 1e9
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        # R90 turns master y into x from the east side, R270 from the west side
        set y1 [ord::dbu_to_microns [$box yMin]]
        set y2 [ord::dbu_to_microns [$box yMax]]
        if {$orientation eq "R90"} {
          lassign [list [expr {$left + $height - $y2}] [expr {$left + $height - $y1}]] x1 x2
        } else {
          lassign [list [expr {$left + $y1}] [expr {$left + $y2}]] x1 x2
        }
        set low  [expr {max($low, $x1)}]
        set high [expr {min($high, $x2)}]
      }
    }
    if {$high - $low < $topmetal1_width} {
      error "[$inst getName]/[[$iterm getMTerm] getName]: no common band for a strap"
    }
    lappend bands [list [expr {$high - $low}] [$inst getName]/[[$iterm getMTerm] getName] \
      [[$iterm getNet] getName] $low $high]
  }
}

# Narrow bands choose first. A band reuses a strap of its net that already
# lies inside it, else takes the free site nearest its middle, a strap width
# plus spacing clear of every strap of the other net.
set band_straps {}
set clearance [expr {$topmetal1_width + 2 * $topmetal1_spacing}]
foreach band [lsort -real -index 0 $bands] {
  lassign $band width pin net low high
  set first [expr {$low + $topmetal1_width / 2}]
  set last  [expr {$high - $topmetal1_width / 2}]
  set chosen ""
  foreach strap $band_straps {
    lassign $strap strap_net strap_centre
    if {$strap_net eq $net && $strap_centre >= $first && $strap_centre <= $last} {
      set chosen $strap_centre
    }
  }
  if {$chosen eq ""} {
    set middle [expr {($low + $high) / 2}]
    for {set step 0} {$step <= ($last - $first) / $site_width + 1} {incr step} {
      foreach candidate [list [expr {$middle + $step * $site_width}] [expr {$middle - $step * $site_width}]] {
        set candidate [expr {round($candidate / 0.01) * 0.01}]
        if {$chosen ne "" || $candidate < $first || $candidate > $last} {
          continue
        }
        set free 1
        foreach strap $band_straps {
          lassign $strap strap_net strap_centre
          if {$strap_net ne $net && abs($strap_centre - $candidate) < $clearance} {
            set free 0
          }
        }
        if {$free} {
          set chosen $candidate
        }
      }
    }
    if {$chosen eq ""} {
      error "$pin: no free strap site in its band"
    }
    lappend band_straps [list $net $chosen]
  }
  puts [format "%s on %s: band %.2f to %.2f um, strap at %.2f um" $pin $net $low $high $chosen]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_width \
  -pitch $metal5_pitch -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset [expr {$metal5_pitch / 4}]

# TopMetal1 straps: regular pairs over the logic between the SRAM columns,
# and only the band straps over the columns themselves, so that no regular
# strap lands beside a band strap or half over an SRAM halo
set straps $band_straps
for {set x [expr {$logic_west + $topmetal1_pitch / 4}]} {$x < $logic_east - $topmetal1_width} {set x [expr {$x + $topmetal1_pitch}]} {
  lappend straps [list VSS $x]
  if {$x + $topmetal1_pitch / 2 < $logic_east - $topmetal1_width} {
    lappend straps [list VDD [expr {$x + $topmetal1_pitch / 2}]]
  }
}
foreach strap $straps {
  lassign $strap net centre
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -nets $net \
    -offset [expr {$centre - $core_llx}] -pitch $topmetal1_pitch -number_of_straps 1
}

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
define_pdn_grid -macro -name sram_grid -cells $sram_masters -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# SRAM supply check
# ----------------------------------------------------------------------------
# Every SRAM supply pin must have a TopMetal1 strap of its net inside its band
set unfed {}
foreach band $bands {
  lassign $band width pin net low high
  set fed 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
          && [ord::dbu_to_microns [$box xMin]] >= $low && [ord::dbu_to_microns [$box xMax]] <= $high} {
        set fed 1
      }
    }
  }
  if {!$fed} {
    lappend unfed $pin
  }
}
if {[llength $unfed]} {
  error "SRAM supply pins without a strap in their band: $unfed"
}

# Metal5 stays free for signals over the SRAMs
set covered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"
            && [$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]
            && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
          incr covered
        }
      }
    }
  }
}
if {$covered} {
  error "$covered Metal5 supply shapes lie over SRAMs"
}

# Every cell and SRAM pin on each supply net must reach the block pins
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not fully connected"
  }
}

save_stage
