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
set report_file $report_dir/5_3_eco.rpt

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted in a session of its own, so that the router's patches in this
# session's database stay as detailed routing wrote them
read_spef -corner slow $::env(ECO_PARASITICS).slow.spef
read_spef -corner fast $::env(ECO_PARASITICS).fast.spef

puts "Before repair"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_tns -digits 3

# ----------------------------------------------------------------------------
# Nets, wires and instances before repair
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

# Every point and via of each signal net's wire, and the point at which
# each patch sits, in a sorted list so that the order in which the router
# wrote them does not count. Segments that are neither horizontal nor
# vertical are counted, because the router rejects them on reading a wire
# back (DRT-1010).
set diagonal_segments 0
proc wire_signatures {} {
  set decoder [odb::dbWireDecoder]
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] {}
      continue
    }
    $decoder begin $wire
    set shapes {}
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE - \
        $odb::dbWireDecoder_JUNCTION {
          set previous {}
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [$decoder getPoint]
          lassign $point x y
          if {$previous ne "" && $x != [lindex $previous 0] && $y != [lindex $previous 1]} {
            incr ::diagonal_segments
          }
          set previous $point
          lappend shapes [list [[$decoder getLayer] getName] {*}$point]
        } \
        $odb::dbWireDecoder_VIA {
          lappend shapes [list [[$decoder getVia] getName] {*}$previous]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          lappend shapes [list [[$decoder getTechVia] getName] {*}$previous]
        } \
        $odb::dbWireDecoder_RECT {
          lappend shapes [list patch {*}$previous]
        }
    }
    dict set signatures [$net getName] [lsort $shapes]
  }
  return $signatures
}

set nets_before [signal_nets]
set wires_before [wire_signatures]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
puts "ECO: [dict size $wires_before] signal nets read, $diagonal_segments segments neither horizontal nor vertical"

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# Pins over the slew or capacitance limit on the extracted parasitics get a
# stronger driver of the same family, which moves no wire. The flow's own
# repair would also buffer, blind to the new nets' wires (EST-0027).
# Pins within 10% of their limit are sized up too, because the wires that
# this stage routes again change the loads of their neighbours (in run J,
# two table data pins rose by 8% and ended over the limit). The margin,
# electrical_margin, is set in settings.tcl for this stage and its check.

# The checks are listed by slack, so each list must run on to a pin whose
# slack exceeds the margin of the largest limit in it
proc electrical_violators {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  set sections {}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> section]} {
      dict set sections $section {0 0 0}
    } elseif {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
      if {![info exists section]} {
        error "slew and capacitance checks: '$line' outside a section"
      }
      lassign [dict get $sections $section] count largest
      dict set sections $section [list [incr count] [expr {max($largest, $limit)}] $slack]
      if {$value > $limit * (1.0 - $margin)} {
        lappend pins $pin
      }
    }
  }
  foreach section {slew capacitance} {
    if {![dict exists $sections $section]} {
      error "slew and capacitance checks: no $section section"
    }
    lassign [dict get $sections $section] count largest slack
    if {$count == 0 || $slack <= $largest * $margin} {
      error "slew and capacitance checks: $count $section pins listed, short of the margin"
    }
  }
  return [lsort -unique $pins]
}

# The next size up of a cell in its family, or "" where it has none
proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family strength]} {
    return ""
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
  return [lindex $best 0]
}

# The single driver of a pin's net, or "" where the net has none or several
proc net_driver {name} {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return $driver
}

# A driver of several such pins takes one step a round
proc upsize_drivers {pins} {
  set sized {}
  foreach name $pins {
    set driver [net_driver $name]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] in $sized} {
      continue
    }
    set master [get_property $cell ref_name]
    set larger [next_size $master]
    if {$larger ne ""} {
      puts "ECO: [get_full_name $cell] $master -> $larger for $name"
      replace_cell $cell $larger
      lappend sized [get_full_name $cell]
    }
  }
  return [llength $sized]
}

report_check_types -max_slew -max_capacitance -violators -digits 4
set near_before [llength [electrical_violators $electrical_margin]]
for {set round 0} {$round < 3} {incr round} {
  set violators [electrical_violators $electrical_margin]
  if {[llength $violators] == 0 || [upsize_drivers $violators] == 0} {
    break
  }
}
set near_sized [llength [electrical_violators $electrical_margin]]
puts "ECO: $near_before pins within [expr {$electrical_margin * 100}]% of the slew or capacitance limit before sizing, $near_sized after"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The margin covers the wires of the nets that are routed again
set eco_setup_margin 0.15
set antenna_rounds   3

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A driver that is already the largest of its family gets a buffer after it,
# beside it, that takes over the whole net, so that the driver sees one
# short wire. In run N the Q-only scan flop of a bus data bit was already
# at size 2, whose capacitance limit (600 fF) is that of size 1, and it
# ended at 608 fF at sign-off. The buffer's limit is twice that.
set electrical_buffer sg13g2_buf_4
set buffered 0
foreach name [electrical_violators $electrical_margin] {
  set driver [net_driver $name]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[next_size $master] ne ""} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set net [get_nets -of_objects $driver]
  puts "ECO: [get_full_name $driver] ($master, no larger size) drives [get_full_name $net] through $electrical_buffer for $name"
  insert_buffer -net $net -buffer_cell $electrical_buffer -location $location \
    -buffer_name eco_electrical_buffer -net_name eco_electrical_net
  incr buffered
}
# The session holds no parasitics for the nets that the buffers split, so
# the pins nearest their limits after the ECO come from its fresh extraction
puts "ECO: $buffered drivers buffered"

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
# Estimate
# ----------------------------------------------------------------------------
# Worst slack with every net on its extracted parasitics and the new nets
# without wires, compared at the end with a fresh extraction of the result
puts "After repair"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_checks -path_delay max -corner slow -fields {cap slew fanout} -digits 3
set file [open $stem.estimate w]
foreach corner {slow fast} {
  foreach check {max min} {
    puts $file [format "%s %s %.4f" $corner $check [worst_slack -$check -corner $corner]]
  }
}
close $file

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

foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_thread_count $threads
set route_args [list -droute_end_iter $route_iterations -save_guide_updates -verbose 1]
set drc_report $report_dir/5_3_route_drc.rpt

proc router_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# After extract_parasitics in the same session, the router rejected some of
# its own wires (DRT-1010), and the wires kept in place started its first
# pass at 475,000 violations. The full reroute from the guides stays as the
# fallback for wires that show such segments, or changed nets that do not
# route clean.
set full_reroute [expr {$diagonal_segments > 0}]
if {!$full_reroute} {
  detailed_route {*}$route_args -output_drc $drc_report
  set remaining [router_violations $drc_report]
  puts "ECO: $remaining router violations after routing the changed nets"
  set full_reroute [expr {$remaining > 0}]
}
if {$full_reroute} {
  puts "ECO: every signal net is routed again"
  dict for {name signature} [signal_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args -output_drc $drc_report
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go in before the fill, and each round routes their nets again
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route {*}$route_args -output_drc $drc_report
  incr round
}
check_antennas -report_file $report_dir/5_3_antenna.rpt

# ----------------------------------------------------------------------------
# Wires kept
# ----------------------------------------------------------------------------
set nets_after [signal_nets]
set edited 0
dict for {name signature} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $signature} {
    incr edited
  }
}
set rewired {}
set outside {}
dict for {name signature} [wire_signatures] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    lappend rewired $name
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
      lappend outside $name
    }
  }
}

set report [open $report_file w]
set lines [list \
  "Signal nets, wires before and after the ECO's routing" \
  [format "%-44s %8d" "signal nets" [dict size $nets_after]] \
  [format "%-44s %8d" "nets changed by repair and antenna diodes" $edited] \
  [format "%-44s %8d" "nets whose wire changed" [llength $rewired]] \
  [format "%-44s %8d" "of those, nets with unchanged pins" [llength $outside]] \
  [format "%-44s %8s" "full reroute" [expr {$full_reroute ? "yes" : "no"}]] \
  [format "%-44s %8d" "pins within [expr {round($electrical_margin * 100)}]% of the slew or cap limit" $near_before] \
  [format "%-44s %8d" "of those, left after sizing" $near_sized] \
  [format "%-44s %8d" "drivers buffered" $buffered]]
foreach name [lrange $outside 0 19] {
  lappend lines "  rewired, pins unchanged: $name"
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

save_stage

# ----------------------------------------------------------------------------
# Estimate against a fresh extraction
# ----------------------------------------------------------------------------
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set check_log [file dirname $::env(STAGE_OUTPUT)]/logs/5_3_eco_check.log
set failed [catch {
  exec env STAGE_INPUT=$::env(STAGE_OUTPUT) STAGE_OUTPUT=${stem}_check ECO_ESTIMATE=$stem.estimate \
    ECO_REPORT=$report_file $openroad -no_init -no_splash -threads $threads -exit -log $check_log \
    flow/eco_extract.tcl >/dev/null 2>@1
} message]
set file [open $report_file]
puts [read $file]
close $file
if {$failed} {
  file rename -force $::env(STAGE_OUTPUT) $stem.unchecked.odb
  error "fresh extraction of the ECO's result: $message (log $check_log)"
}
