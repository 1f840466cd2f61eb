# ============================================================================
# global_place.tcl: port buffers, global placement and electrical repair
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
open_stage
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports

# ----------------------------------------------------------------------------
# SRAM capture registers
# ----------------------------------------------------------------------------
# A table read leaves under a nanosecond after the clock-to-data time, so
# every register that a data output feeds is put on the row of its pin,
# just outside the keep-out, and held there through global placement.
set block [ord::get_db_block]
set site_dbu [ord::microns_to_dbu $site_width]
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set occupied {}
set captures {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set east_facing [expr {[$inst getOrient] eq "R90"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set sta_pin [get_pins [list [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]]
    foreach end [get_fanout -from $sta_pin -endpoints_only -flat] {
      set register [sta::sta_to_db_inst [$end instance]]
      if {[$register getPlacementStatus] eq "FIRM"} {
        continue
      }
      set width [[$register getMaster] getWidth]

      # nearest row, then the first free site moving away from the SRAM
      set best ""
      dict for {y row} $rows {
        if {$best eq "" || abs($y - $pin_y) < abs($best - $pin_y)} {
          set best $y
        }
      }
      set row [dict get $rows $best]
      if {$east_facing} {
        set x [expr {[$box xMax] + [ord::microns_to_dbu $pin_keepout]}]
        set step $site_dbu
      } else {
        set x [expr {[$box xMin] - [ord::microns_to_dbu $pin_keepout] - $width}]
        set step [expr {-$site_dbu}]
      }
      set origin [lindex [$row getOrigin] 0]
      set x [expr {$origin + (($x - $origin) / $site_dbu) * $site_dbu}]
      for {set site $x} {$site < $x + $width} {incr site $site_dbu} {
        if {[dict exists $occupied $best,$site]} {
          set x [expr {$x + $step}]
          set site [expr {$x - $site_dbu}]
        }
      }
      for {set site $x} {$site < $x + $width} {incr site $site_dbu} {
        dict set occupied $best,$site 1
      }
      $register setOrient [$row getOrient]
      $register setLocation $x $best
      $register setPlacementStatus FIRM
      lappend captures [list $register $sta_pin]
    }
  }
}
puts "SRAM capture registers placed: [llength $captures]"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven

# The gates between a data output and its capture register (load enable)
# join the register, so that the whole read path stays at the pin edge
set moved 0
foreach capture $captures {
  lassign $capture register sta_pin
  $register setPlacementStatus PLACED
  lassign [$register getLocation] x y
  foreach cell [get_fanout -from $sta_pin -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "Capture path gates moved to their registers: $moved"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design
report_design_area

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------
check_constraints

save_stage
