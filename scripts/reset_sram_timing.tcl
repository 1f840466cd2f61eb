# ============================================================================
# reset_sram_timing.tcl: SRAM pin timing with clear-to-Q arcs enabled
# ============================================================================

source flow/settings.tcl

set corner $::env(CHECK_CORNER)
set libs   [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/tbf_func.sdc

# A core reset reaches SRAM pins only through clear-to-Q arcs, which the
# timer skips unless told otherwise
set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# SRAM input pins
# ----------------------------------------------------------------------------
set sram_pins {}
foreach cell [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match *_CLK [get_property $pin lib_pin_name]]} {
      lappend sram_pins $pin
    }
  }
}
if {[llength $sram_pins] == 0} {
  puts "FAIL  no SRAM input pins found"
  exit 1
}

set reset_flops {}
foreach cell [get_cells -quiet u_core_reset_sync/*stage*] {
  if {[string match *df* [get_property $cell ref_name]]} {
    lappend reset_flops $cell
  }
}
if {[llength $reset_flops] != 2} {
  puts "FAIL  core reset synchronizer: [llength $reset_flops] stage flops found, 2 expected"
  exit 1
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Registers that drive SRAM pins take the reset as data, so no path may lead
# from the synchronizer to an SRAM pin at all, whatever its slack
puts "SRAM input pins: [llength $sram_pins], corner $corner, clear-to-Q arcs enabled"
set failed 0
foreach {delay check} {max setup min hold} {
  puts "\nWorst $check path from the core reset synchronizer to an SRAM pin"
  set from_reset [find_timing_paths -path_delay $delay -from $reset_flops -to $sram_pins -group_path_count 1]
  if {[llength $from_reset] == 0} {
    puts "  none"
  } else {
    set path [lindex $from_reset 0]
    set line [format "FAIL  %s: the core reset reaches %s through a clear, slack %.3f ns" $check \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    report_checks -path_delay $delay -from $reset_flops -to $sram_pins -format full -digits 3
    puts $line
    set failed 1
  }

  set worst [find_timing_paths -path_delay $delay -to $sram_pins -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    puts "FAIL  $check: no timed path ends at an SRAM pin"
    set failed 1
    continue
  }
  set path [lindex $worst 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  puts [format "%-5s %s slack %.3f ns at %s, from %s" $verdict $check $slack $end $start]
  if {$slack < 0} {
    set failed 1
  }
}

exit $failed
