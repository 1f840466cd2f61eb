# ============================================================================
# check_floorplan.tcl: placed design against the floorplan plan
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc report {ok item text} {
  if {$ok} {
    puts "pass  $item: $text"
  } else {
    puts "FAIL  $item: $text"
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set frozen_width  $core_width
set frozen_height $core_height
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]

# ----------------------------------------------------------------------------
# Outline and starting utilization
# ----------------------------------------------------------------------------
set ratio [expr {$core_height / $core_width}]
report [near $ratio $aspect_ratio [expr {0.02 * $aspect_ratio}]] outline \
  [format "core %.2f x %.2f um, height over width %.3f (plan %.2f within 2%%)" $core_width $core_height $ratio $aspect_ratio]

report [expr {[near $core_width $frozen_width 0.005] && [near $core_height $frozen_height 0.005]}] outline \
  [format "core %.2f x %.2f um, frozen outline %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]

set die_ratio [expr {[um [$die dy]] / double([um [$die dx]])}]
report [near $die_ratio $aspect_ratio [expr {0.02 * $aspect_ratio}]] outline \
  [format "die %.2f x %.2f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $die_ratio]

set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
  report 0 utilization "the database holds no synthesized cell area"
} else {
  set macro_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match "${spare_prefix}_*" [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
  set utilization [expr {([$property getValue] + $spare_area + $macro_area) / ($core_width * $core_height)}]
  # The outline is frozen, so the plan's figure is a ceiling on the cells
  # that the RTL and the spares bring into it
  report [expr {$utilization <= $start_utilization}] utilization \
    [format "%.2f%% at the start with %.0f um2 of spares (plan at most %.1f%%)" \
      [expr {100 * $utilization}] $spare_area [expr {100 * $start_utilization}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# True if the hard blockages together cover the rectangle in x and y
proc covered {x1 y1 x2 y2} {
  foreach box $::blockages {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 <= $x1 + 0.01 && $by1 <= $y1 + 0.01 && $bx2 >= $x2 - 0.01 && $by2 >= $y2 - 0.01} {
      return 1
    }
  }
  return 0
}

set previous {west {} east {}}
foreach row $macro_plan {
  lassign $row pattern master_name column orientation
  if {[catch {find_macro $pattern $master_name} inst]} {
    report 0 macro $inst
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2

  report [expr {[$inst getOrient] eq $orientation}] macro "$name orientation [$inst getOrient] (plan $orientation)"
  report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro "$name status [$inst getPlacementStatus]"

  if {$column eq "west"} {
    report [near $x1 $core_llx 0.01] macro [format "%s west side at %.2f um (core edge %.2f)" $name $x1 $core_llx]
    set keepout [list $x2 $y1 [expr {$x2 + $pin_keepout}] $y2]
  } else {
    report [near $x2 $core_urx $site_width] macro [format "%s east side at %.2f um (core edge %.2f)" $name $x2 $core_urx]
    set keepout [list [expr {$x1 - $pin_keepout}] $y1 $x1 $y2]
  }

  set above [dict get $previous $column]
  if {$above eq ""} {
    report [near $y2 $core_ury $row_height] macro [format "%s top at %.2f um (core edge %.2f)" $name $y2 $core_ury]
  } else {
    report [expr {$y2 <= $above - $macro_gap + 0.01}] macro \
      [format "%s top at %.2f um, %.2f um below the SRAM above it" $name $y2 [expr {$above - $y2}]]
    report [covered [lindex $keepout 0] $y2 [lindex $keepout 2] $above] blockage \
      [format "gap above %s blocked from %.2f to %.2f um" $name $y2 $above]
  }
  dict set previous $column $y1

  report [covered {*}$keepout] keepout "$name pin edge strip [lmap value $keepout {format %.2f $value}]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Edge, layer and the coordinate along the edge of a port's first pin
proc pin_place {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      if {[um [$box yMax]] >= $::die_ury - 0.01} {
        return [list north $layer $x]
      } elseif {[um [$box xMin]] <= 0.01} {
        return [list west $layer $y]
      } elseif {[um [$box xMax]] >= $::die_urx - 0.01} {
        return [list east $layer $y]
      } else {
        return [list south $layer $x]
      }
    }
  }
  return {}
}

# Names in plan order must lie on the edge and layer, strictly rising or
# falling along it, and inside the given span
proc check_pins {group names edge layer direction low high} {
  set last ""
  set wrong {}
  set unordered {}
  foreach name $names {
    set place [pin_place $name]
    if {$place eq ""} {
      lappend wrong "$name (not placed)"
      continue
    }
    lassign $place pin_edge pin_layer along
    if {$pin_edge ne $edge || $pin_layer ne $layer || $along < $low || $along > $high} {
      lappend wrong "$name ($pin_edge $pin_layer [format %.2f $along])"
      continue
    }
    if {$last ne "" && ($direction * ($along - $last)) <= 0} {
      lappend unordered $name
    }
    set last $along
  }
  report [expr {[llength $wrong] == 0}] pins "$group: [llength $names] on the $edge edge, $layer[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 5]" : ""}]"
  report [expr {[llength $unordered] == 0}] pins "$group: plan order[expr {[llength $unordered] ? " broken at [lrange $unordered 0 5]" : ""}]"
}

set middle [expr {$die_urx / 2.0}]
check_pins beam-in  $beam_pins north $north_pin_layer  1 0.0     $middle
check_pins feed-out $feed_pins north $north_pin_layer -1 $middle $die_urx
check_pins west     $west_pins west  $west_pin_layer   1 0.0     $die_ury

set planned [concat $beam_pins $feed_pins $west_pins]
set unplanned {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $planned [$term getName]] < 0} {
    lappend unplanned [$term getName]
  }
}
report [expr {[llength $unplanned] == 0}] pins "ports outside the plan: [llength $unplanned] [lrange $unplanned 0 5]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign $signal_layers bottom top
report [expr {$bottom in $allowed && $top in $allowed}] layers "flow signal layers $bottom to $top"
lassign $clock_layers bottom top
report [expr {$bottom in $allowed && $top in $allowed}] layers "flow clock layers $bottom to $top"

set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni $allowed} {
          lappend above [$term getName]
        }
      }
    }
  }
}
report [expr {[llength $above] == 0}] layers "signal pins above Metal5: [llength $above] [lrange $above 0 5]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in pin through SCD pins and buffers to a
# scan_out pin. A chain that reaches no output, or a flip-flop outside every
# chain, fails.
proc next_scan_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      return [list $inst [[$inst findITerm Q] getNet]]
    }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set found [next_scan_net [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc scan_output {net} {
  foreach term [$net getBTerms] {
    return [$term getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set found [scan_output [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Spare flip-flops stay out of the chains until a change puts them to use
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[string match "${spare_prefix}_*" [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [$term getNet]
  set length 0
  set last ""
  while {[set step [next_scan_net $net]] ne ""} {
    lassign $step last net
    incr length
    if {$length > $scan_flops} {
      break
    }
  }
  set output [scan_output $net]
  set last_name [expr {$last eq "" ? "none" : [string map {\\ {}} [$last getName]]}]
  report [expr {$output eq "scan_out\[$chain\]"}] chains "chain $chain: $length flip-flops, ends at [expr {$output eq "" ? "no output" : $output}]"
  report [expr {![regexp {_sync/stage\[0\]} $last_name]}] chains "chain $chain last flip-flop $last_name"
  incr chained $length
  if {$chain < 7} {
    lappend core_lengths $length
  }
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
report [expr {$longest - $shortest <= 1}] chains "core chains balanced, $shortest to $longest flip-flops"
report [expr {$chained == $scan_flops}] chains "$chained of $scan_flops scan flip-flops on a chain, $spare_flops spare flip-flops left out"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
