# ============================================================================
# timing.tcl: slow-corner timing report by unit and loop
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl

# The routed design is timed on its extracted parasitics, read ahead of the
# constraints so that the port budgets see the final clock arrivals
if {[info exists ::env(TIMING_SPEF)]} {
  set ::clock_tree_built 1
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $::env(STAGE_INPUT)
  read_spef $::env(TIMING_SPEF)
  read_constraints
  set title "Routed timing, slow corner (1.08 V, 125 C), func constraints, extracted parasitics"
} else {
  open_stage
  estimate_parasitics -placement
  set title "Placed timing, slow corner (1.08 V, 125 C), func constraints, ideal clocks"
}

set block  [ord::get_db_block]
set report $::env(STAGE_OUTPUT)
set file   [open $report w]

# Unit of an instance or pin: its top-level instance, else tbf
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] /]
  if {[llength $parts] <= 2} {
    return tbf
  }
  return [lindex $parts 0]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set unit [unit_of [$inst getName]/pin]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]

puts $file $title
puts $file ""
puts $file [format "%-28s %12d" "cells" $cells]
puts $file [format "%-28s %12.0f" "cell area (um2)" $cell_area]
puts $file [format "%-28s %12.3f" "setup WNS (ns)" [expr {min(0.0, $setup_wns)}]]
puts $file [format "%-28s %12.3f" "setup TNS (ns)" $setup_tns]
puts $file [format "%-28s %12.3f" "worst setup slack (ns)" $setup_wns]
puts $file [format "%-28s %12.3f" "worst hold slack (ns)" $hold_wns]

# ----------------------------------------------------------------------------
# Worst path by unit
# ----------------------------------------------------------------------------
set worst {}
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  set end   [get_full_name [get_property $path_end endpoint]]
  set start [get_full_name [get_property $path_end startpoint]]
  set unit  [unit_of $end]
  if {$slack < 0} {
    dict incr failing $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $start $end]
  }
}

set rows {}
dict for {unit entry} $worst {
  lappend rows [list [lindex $entry 0] $unit {*}[lrange $entry 1 end]]
}

puts $file ""
puts $file [format "%-24s %10s %9s %8s  %s" "endpoint unit" "area (um2)" "slack" "failing" "startpoint -> endpoint"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack unit start end
  set area  [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}]
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $file [format "%-24s %10.0f %9.3f %8d  %s -> %s" $unit $area $slack $count $start $end]
}

# ----------------------------------------------------------------------------
# Accumulate loop by lane
# ----------------------------------------------------------------------------
# A lane's loop logic is the fanout of its product registers in the file that
# no other lane's products reach (read select and adder). Each product
# register belongs to the lane whose register feeds it.
set entry_pins {}
set lane_products {}
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[string match {u_acc_file/gen_entry\[*\].stored_*} $plain]} {
    lappend entry_pins [get_pins $name/D]
  } elseif {[string match {u_acc_file/loop_product_*} $plain]} {
    foreach start [get_fanin -to [get_pins $name/D] -flat -startpoints_only -only_cells] {
      if {[regexp {^gen_lane\[(\d+)\]} [string map {\\ {}} [get_full_name $start]] -> lane]} {
        dict lappend lane_products $lane [get_pins $name/Q]
      }
    }
  }
}

set cones {}
dict for {lane pins} $lane_products {
  dict set cones $lane [lmap cell [get_fanout -from $pins -flat -only_cells] {get_full_name $cell}]
}

set loop_faults {}
puts $file ""
puts $file [format "%-24s %9s  %s" "accumulate loop" "slack" "startpoint -> endpoint"]
foreach lane [lsort -integer [dict keys $cones]] {
  set others {}
  dict for {other cone} $cones {
    if {$other != $lane} {
      lappend others {*}$cone
    }
  }
  set others [lsort -unique $others]
  set through {}
  foreach name [dict get $cones $lane] {
    if {[lsearch -sorted -exact $others $name] < 0 && [string match u_acc_file/* $name]} {
      set cell [get_cells $name]
      if {![[[ord::get_db] findMaster [get_property $cell ref_name]] isSequential]} {
        lappend through {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set path_end [lindex [find_timing_paths -path_delay max -through $through -to $entry_pins] 0]
  if {$path_end eq ""} {
    puts $file [format "%-24s %9s" "lane $lane" "no path"]
    lappend loop_faults "lane $lane has no accumulate-loop path"
    continue
  }
  set slack [get_property $path_end slack]
  puts $file [format "%-24s %9.3f  %s -> %s" "lane $lane" $slack \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  if {$slack < 0} {
    lappend loop_faults [format "lane %d accumulate-loop slack %.3f ns" $lane $slack]
  }
}
if {[dict size $cones] != 3} {
  lappend loop_faults "[dict size $cones] lanes found, 3 expected"
}

# ----------------------------------------------------------------------------
# SRAM read paths
# ----------------------------------------------------------------------------
puts $file ""
puts $file [format "%-52s %9s  %s" "SRAM read" "slack" "endpoint"]
foreach row $macro_plan {
  lassign $row pattern master_name
  set name [string map {\\ {}} [[find_macro $pattern $master_name] getName]]
  set path_end [lindex [find_timing_paths -path_delay max -from [get_cells $name]] 0]
  puts $file [format "%-52s %9.3f  %s" $name [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $file

# ----------------------------------------------------------------------------
# Path detail
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $report

puts [exec head -50 $report]

# The routed design must close every lane's loop
if {[info exists ::env(TIMING_SPEF)]} {
  foreach fault $loop_faults {
    puts "FAIL  $fault"
  }
  if {[llength $loop_faults]} {
    file rename -force $report $report.failed
    exit 1
  }
  puts "pass  accumulate loop closes in every lane"
}
