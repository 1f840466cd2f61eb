# ============================================================================
# eco.tcl: timing repair of the routed design on extracted parasitics
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
set ::clock_tree_built 1
open_stage {slow fast}
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set stem [file rootname $::env(STAGE_OUTPUT)]
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# One extraction at nominal RC, written once for each corner with the
# sign-off corner's scale
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -res_factor $wire_rc_scale(slow) -cc_factor $wire_rc_scale(slow) -gndc_factor $wire_rc_scale(slow)
write_spef $stem.slow.spef
set fast_factor [expr {$wire_rc_scale(fast) / $wire_rc_scale(slow)}]
adjust_rc -res_factor $fast_factor -cc_factor $fast_factor -gndc_factor $fast_factor
write_spef $stem.fast.spef
read_spef -corner slow $stem.slow.spef
read_spef -corner fast $stem.fast.spef

puts "Before repair"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_tns -digits 3

# ----------------------------------------------------------------------------
# Nets and instances before repair
# ----------------------------------------------------------------------------
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_signature $net]
    }
  }
  return $nets
}

set nets_before [signal_nets]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# Pins over the slew or capacitance limit on the extracted parasitics get a
# stronger driver of the same family, which moves no wire. The flow's own
# repair would also buffer, blind to the new nets' wires (EST-0027).
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc upsize_drivers {pins} {
  set sized 0
  foreach name $pins {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_(\d+)$} $master -> family strength]} {
      continue
    }
    set best ""
    foreach lib_cell [get_lib_cells */${family}_*] {
      set candidate [get_name $lib_cell]
      if {[regexp "^${family}_(\\d+)\$" $candidate -> size] && $size > $strength
          && [lsearch -exact $::dont_use_cells $candidate] < 0
          && ($best eq "" || $size < [lindex $best 1])} {
        set best [list $candidate $size]
      }
    }
    if {$best ne ""} {
      puts "ECO: [get_full_name $cell] $master -> [lindex $best 0] for $name"
      replace_cell $cell [lindex $best 0]
      incr sized
    }
  }
  return $sized
}

report_check_types -max_slew -max_capacitance -violators -digits 4
for {set round 0} {$round < 3} {incr round} {
  set violators [electrical_violators]
  if {[llength $violators] == 0 || [upsize_drivers $violators] == 0} {
    break
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 4

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The margin covers the change in wires when every net is routed again
set eco_setup_margin 0.15
set antenna_rounds   3

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# No slew or fanout repair here: the antenna diodes count as loads against
# the kit's fanout limit of 8, and the repair has no estimate for the nets
# that it creates (EST-0027), so it split long routed nets with weak buffers
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    incr added
  }
}
set changed {}
dict for {name signature} [signal_nets] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $signature} {
    lappend changed $name
  }
}
puts "ECO: $added instances added, [llength $changed] nets to route again"

# Every signal net is routed again from its guides, which only the changed
# nets' have moved. Read back, the router rejects some of its own wires at
# macro and block pins (DRT-1010), and with the rest kept in place its first
# pass started from 475,000 violations.
foreach name [dict keys [signal_nets]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_thread_count $threads
set route_args [list -droute_end_iter $route_iterations -save_guide_updates -verbose 1]
detailed_route {*}$route_args -output_drc $report_dir/5_3_route_drc.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go in before the fill, and each round routes their nets again
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route {*}$route_args -output_drc $report_dir/5_3_route_drc.rpt
  incr round
}
check_antennas -report_file $report_dir/5_3_antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

save_stage
