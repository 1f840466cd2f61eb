# ============================================================================
# queue_reset_timing.tcl: write queue entry timing with clear-to-Q arcs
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

# A reset reaches the entries only through clear-to-Q arcs of the queue's
# controls, which the timer skips unless told otherwise
set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Queue entry input pins
# ----------------------------------------------------------------------------
set entry_pins {}
set entry_flops 0
foreach cell [get_cells -quiet u_ahb/queue_storage*] {
  if {![string match *df* [get_property $cell ref_name]]} {
    continue
  }
  incr entry_flops
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend entry_pins $pin
    }
  }
}
if {$entry_flops != 4 * 46} {
  puts "FAIL  write queue: $entry_flops entry flip-flops found, [expr {4 * 46}] expected"
  exit 1
}

set reset_ports [get_ports {rst_fabric_n rst_core_n}]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# A reset pin changes at any time, so no path may lead from it to an entry,
# whatever its slack. Clears launched by a synchronizer's clock edge are timed
# like any other path.
puts "Queue entry flip-flops: $entry_flops, input pins: [llength $entry_pins], corner $corner, clear-to-Q arcs enabled"
set failed 0
foreach {delay check} {max setup min hold} {
  puts "\nWorst $check path from a reset pin to a queue entry"
  set from_pin [find_timing_paths -path_delay $delay -from $reset_ports -to $entry_pins -group_path_count 1]
  if {[llength $from_pin] == 0} {
    puts "  none"
  } else {
    set path [lindex $from_pin 0]
    set line [format "FAIL  %s: %s reaches %s through a clear, slack %.3f ns" $check \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
    report_checks -path_delay $delay -from $reset_ports -to $entry_pins -format full -digits 3
    puts $line
    set failed 1
  }

  set worst [find_timing_paths -path_delay $delay -to $entry_pins -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    puts "FAIL  $check: no timed path ends at a queue entry"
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

  # Clears of the queue's controls, now launched by the fabric synchronizer
  set from_sync [find_timing_paths -path_delay $delay -from [get_cells -quiet u_fabric_reset_sync/*stage*] \
    -to $entry_pins -group_path_count 1]
  if {[llength $from_sync] == 0} {
    puts "      $check: no path from the fabric reset synchronizer to a queue entry"
  } else {
    set path [lindex $from_sync 0]
    puts [format "      %s slack %.3f ns through a clear, from %s to %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

exit $failed
