# ============================================================================
# power_sources.tcl: supply feed points under the chip's TopMetal2 straps
# ============================================================================

source flow/settings.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The chip's TopMetal2 straps run east to west at a 100 um pitch, VDD and
# VSS alternating 50 um apart. Each crossing with a block TopMetal1 strap of
# the same net is one feed point.
set chip_pitch  100.0
set chip_offset {VDD 25.0 VSS 75.0}

set output [open $::env(POWER_TOML) w]
puts $output "# ============================================================================"
puts $output "# tbf.power.toml: IR analysis feed points, written by scripts/power_sources.tcl"
puts $output "# ============================================================================"
puts $output "\[power\]"
puts $output "workload = \"test=workload\""
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x  [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
      set y1 [ord::dbu_to_microns [$box yMin]]
      set y2 [ord::dbu_to_microns [$box yMax]]
      for {set y [dict get $chip_offset $net]} {$y < $y2} {set y [expr {$y + $chip_pitch}]} {
        if {$y > $y1} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $points] feed points"
}
close $output
