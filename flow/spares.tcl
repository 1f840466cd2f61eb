# ============================================================================
# spares.tcl: spare cell clusters after global placement
# ============================================================================

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set site_dbu  [ord::microns_to_dbu $site_width]
set row_dbu   [ord::microns_to_dbu $row_height]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_spare {inst} {
  return [string match "${::spare_prefix}_*" [$inst getName]]
}

proc ignored_master {name} {
  foreach pattern $::spare_ignored_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Site occupancy
# ----------------------------------------------------------------------------
# One list of sites a row over the whole core width, where sites that no row
# segment covers (beside the macros) count as occupied
set row_x0    [$core xMin]
set row_y0    [$core yMin]
set row_sites [expr {[$core dx] / $site_dbu}]
set row_count [expr {[$core dy] / $row_dbu}]
for {set index 0} {$index < $row_count} {incr index} {
  set occupied($index) [lrepeat $row_sites 1]
}
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set index [expr {($y - $row_y0) / $row_dbu}]
  set first [expr {($x - $row_x0) / $site_dbu}]
  if {($y - $row_y0) % $row_dbu || ($x - $row_x0) % $site_dbu || $index >= $row_count} {
    error "spares: row [$row getName] is off the core's site grid"
  }
  for {set site $first} {$site < $first + [$row getSiteCount]} {incr site} {
    lset occupied($index) $site 0
  }
  dict set row_orient $index [$row getOrient]
}

proc mark_box {x1 y1 x2 y2} {
  global row_x0 row_y0 row_dbu site_dbu row_count row_sites occupied
  set first_row [expr {max(0, ($y1 - $row_y0) / $row_dbu)}]
  set last_row  [expr {min($row_count - 1, ($y2 - $row_y0 - 1) / $row_dbu)}]
  set first_site [expr {max(0, ($x1 - $row_x0) / $site_dbu)}]
  set last_site  [expr {min($row_sites - 1, ($x2 - $row_x0 - 1) / $site_dbu)}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set site $first_site} {$site <= $last_site} {incr site} {
      lset occupied($row) $site 1
    }
  }
}

# Macros with their halo, fixed cells and the cells at the SRAM pins are
# kept clear. Other cells are left where global placement put them, and
# detailed placement moves them off the spares afterwards.
set halo [ord::microns_to_dbu $macro_halo]
set pin_reach [ord::microns_to_dbu [expr {$pin_keepout + 20.0}]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    mark_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set keep [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  foreach macro $macro_boxes {
    lassign $macro x1 y1 x2 y2
    if {[$box xMax] > $x1 - $pin_reach && [$box xMin] < $x2 + $pin_reach && [$box yMax] > $y1 && [$box yMin] < $y2} {
      set keep 1
    }
  }
  if {$keep} {
    mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free run of sites to a centre point, searched row by row outwards
# from the point's row until a row's offset alone exceeds the best found
proc free_place {width_sites cx cy} {
  global row_x0 row_y0 row_dbu site_dbu row_count row_sites occupied
  set reach [expr {[ord::microns_to_dbu 200.0] / $site_dbu}]
  set half [expr {$width_sites * $site_dbu / 2}]
  set home [expr {max(0, min($row_count - 1, ($cy - $row_y0) / $row_dbu))}]
  set best {}
  for {set step 0} {$step < 2 * $row_count} {incr step} {
    set row [expr {$step % 2 ? $home + ($step + 1) / 2 : $home - $step / 2}]
    if {$row < 0 || $row >= $row_count} {
      if {$home + ($step + 1) / 2 >= $row_count && $home - $step / 2 < 0} {
        break
      }
      continue
    }
    set row_dy [expr {abs($row_y0 + $row * $row_dbu + $row_dbu / 2 - $cy)}]
    if {$best ne "" && $row_dy >= [lindex $best 0]} {
      if {abs($row - $home) > 1} {
        break
      }
      continue
    }
    set start [expr {round(double($cx - $half - $row_x0) / $site_dbu)}]
    set sites $occupied($row)
    for {set offset 0} {$offset <= $reach} {incr offset} {
      set found ""
      foreach site [list [expr {$start + $offset}] [expr {$start - $offset}]] {
        if {$site < 0 || $site + $width_sites > $row_sites} {
          continue
        }
        if {[lsearch -exact [lrange $sites $site [expr {$site + $width_sites - 1}]] 1] < 0} {
          set found $site
          break
        }
      }
      if {$found ne ""} {
        set dx [expr {abs($row_x0 + $found * $site_dbu + $half - $cx)}]
        if {$best eq "" || $dx + $row_dy < [lindex $best 0]} {
          set best [list [expr {$dx + $row_dy}] $row $found]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free sites near [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] um"
  }
  return [lrange $best 1 2]
}

proc place_cell {inst cx cy} {
  global row_orient row_x0 row_y0 row_dbu site_dbu occupied
  set width_sites [expr {[[$inst getMaster] getWidth] / $site_dbu}]
  lassign [free_place $width_sites $cx $cy] row site
  set x [expr {$row_x0 + $site * $site_dbu}]
  set y [expr {$row_y0 + $row * $row_dbu}]
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  for {set index $site} {$index < $site + $width_sites} {incr index} {
    lset occupied($row) $index 1
  }
}

# ----------------------------------------------------------------------------
# Logic cells and flip-flops by clock
# ----------------------------------------------------------------------------
proc clock_flops {port} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_spare $inst] || [$master isBlock]} {
        continue
      }
      if {[$master isSequential] && [string match sg13g2_sdf* [$master getName]]} {
        lappend flops $inst
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_spare $inst] || [ignored_master [$master getName]]} {
    continue
  }
  lappend logic_cells $inst
}
set flops {}
foreach clock $spare_clocks {
  dict set flops $clock [clock_flops $clock]
}
puts [format "Spares: %d logic cells, flip-flops %s" [llength $logic_cells] \
  [join [lmap clock $spare_clocks {format "%s %d" $clock [llength [dict get $flops $clock]]}] ", "]]

# ----------------------------------------------------------------------------
# Lattice and the cells nearest each point
# ----------------------------------------------------------------------------
set pitch  [ord::microns_to_dbu $spare_pitch]
set half   [expr {$pitch / 2}]
set origin_x [expr {[$core xMin] + $pitch / 4}]
set origin_y [expr {[$core yMin] + $pitch / 4}]

proc nearest_point {x y} {
  global pitch half origin_x origin_y
  set best {}
  set row [expr {round(double($y - $origin_y) / $half)}]
  for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
    set shift [expr {($j % 2 + 2) % 2 ? $half : 0}]
    set column [expr {round(double($x - $origin_x - $shift) / $pitch)}]
    for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
      set px [expr {$origin_x + $shift + $i * $pitch}]
      set py [expr {$origin_y + $j * $half}]
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $px $py]
      }
    }
  }
  return [lrange $best 1 2]
}

proc weighted_unit {inst} {
  set name [plain_name $inst]
  foreach unit $::spare_weighted_units {
    if {[string match "${unit}*" $name]} {
      return 1
    }
  }
  return 0
}

set points {}
foreach inst $logic_cells {
  set key [nearest_point {*}[center $inst]]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  if {![dict exists $points $key]} {
    dict set points $key {0.0 0.0}
  }
  lassign [dict get $points $key] total weighted
  set total [expr {$total + $area}]
  if {[weighted_unit $inst]} {
    set weighted [expr {$weighted + $area}]
  }
  dict set points $key [list $total $weighted]
}
set fabric_points {}
foreach inst [dict get $flops clk_fabric] {
  dict set fabric_points [nearest_point {*}[center $inst]] 1
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set db [ord::get_db]
set tie_master  [$db findMaster $spare_tie_master]
set flop_master [$db findMaster $spare_flop_master]
set clusters {}
set untouchable {}

proc new_cell {master name} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "spares: instance $name exists"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# Tie cells of at most spare_tie_fanout inputs each, placed after the cells
# that they serve
proc tie_inputs {iterms stem cx cy} {
  set block [ord::get_db_block]
  set ties {}
  set index 0
  for {set first 0} {$first < [llength $iterms]} {incr first $::spare_tie_fanout} {
    set tie_name [expr {[string match *_tie_logic $stem] ? "${stem}_$index" : $stem}]
    set tie [new_cell $::tie_master $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_lo]
    [$tie findITerm $::spare_tie_pin] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ::untouchable $tie $net
    place_cell $tie $cx $cy
    lappend ties $tie
    incr index
  }
  return $ties
}

proc input_iterms {inst {skip {}}} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni $skip} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# One cluster: logic groups, a flip-flop on each clock given, and their ties.
# Cells go widest first onto the free sites nearest the target.
proc add_cluster {cx cy groups clocks} {
  global spare_prefix spare_logic_group flop_master clusters
  set name [format "%s_x%04d_y%04d" $spare_prefix \
    [expr {round([ord::dbu_to_microns $cx])}] [expr {round([ord::dbu_to_microns $cy])}]]
  set cells {}

  foreach clock $clocks {
    set flop [new_cell $flop_master ${name}_flop_${clock}_0]
    [$flop findITerm CLK] connect [[[ord::get_db_block] findBTerm $clock] getNet]
    place_cell $flop $cx $cy
    lappend cells $flop
    tie_inputs [input_iterms $flop CLK] ${name}_tie_$clock $cx $cy
  }

  set gates {}
  set order {}
  foreach {kind master count} $spare_logic_group {
    lappend order [list $kind $master $count [[[ord::get_db] findMaster $master] getWidth]]
  }
  set order [lsort -integer -decreasing -index 3 $order]
  set inputs {}
  foreach entry $order {
    lassign $entry kind master count
    set index 0
    for {set group 0} {$group < $groups} {incr group} {
      for {set copy 0} {$copy < $count} {incr copy} {
        set gate [new_cell [[ord::get_db] findMaster $master] ${name}_${kind}_$index]
        place_cell $gate $cx $cy
        lappend gates $gate
        lappend inputs {*}[input_iterms $gate]
        incr index
      }
    }
  }
  if {[llength $gates]} {
    tie_inputs $inputs ${name}_tie_logic $cx $cy
  }
  lappend ::untouchable {*}$gates
  lappend cells {*}$gates
  dict set clusters $name [list $cx $cy $groups $clocks $gates $cells]
  return $name
}

# Lattice points that have logic cells nearest them, in a fixed order
set placed_points 0
set weighted_points 0
foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $points]]] {
  lassign $key px py
  lassign [dict get $points $key] total weighted
  set groups [expr {$weighted > $spare_weighted_share * $total ? 2 : 1}]
  set clocks clk_core
  if {[dict exists $fabric_points $key]} {
    lappend clocks clk_fabric
  }
  set cx [expr {max([$core xMin], min([$core xMax], $px))}]
  set cy [expr {max([$core yMin], min([$core yMax], $py))}]
  add_cluster $cx $cy $groups $clocks
  incr placed_points
  if {$groups == 2} {
    incr weighted_points
  }
}
puts "Spares: $placed_points lattice clusters, $weighted_points with two logic groups"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# A cell is covered by a cluster if its distance to the cluster's target plus
# the farthest reach from the target to the nearest spare of any kind stays
# within the radius less the margin. Holes get a cluster of their own at the
# first uncovered cell, until none is left.
proc cluster_reach {name kinds} {
  lassign [dict get $::clusters $name] cx cy groups clocks gates cells
  set reach 0
  foreach kind $kinds {
    set nearest ""
    foreach cell $cells {
      if {[string match "${name}_${kind}_*" [$cell getName]]} {
        set d [distance [center $cell] [list $cx $cy]]
        if {$nearest eq "" || $d < $nearest} {
          set nearest $d
        }
      }
    }
    if {$nearest eq ""} {
      return ""
    }
    set reach [expr {max($reach, $nearest)}]
  }
  return $reach
}

proc uncovered {cells kinds radius} {
  set limit [ord::microns_to_dbu [expr {$radius - $::spare_margin}]]
  set covers {}
  dict for {name cluster} $::clusters {
    set reach [cluster_reach $name $kinds]
    if {$reach ne ""} {
      lappend covers [list [lindex $cluster 0] [lindex $cluster 1] [expr {$limit - $reach}]]
    }
  }
  set left {}
  foreach cell $cells {
    set point [center $cell]
    set covered 0
    foreach cover $covers {
      if {[distance $point $cover] <= [lindex $cover 2]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $cell
    }
  }
  return $left
}

set logic_kinds {}
foreach {kind master count} $spare_logic_group {
  lappend logic_kinds $kind
}
set hole_clusters 0
while {[llength [set left [uncovered $logic_cells $logic_kinds $spare_logic_radius]]]} {
  set cell [lindex $left 0]
  puts "Spares: [plain_name $cell] uncovered, [llength $left] cells in all"
  add_cluster {*}[center $cell] 1 {}
  incr hole_clusters
}
foreach clock $spare_clocks {
  while {[llength [set left [uncovered [dict get $flops $clock] flop_$clock $spare_flop_radius]]]} {
    set cell [lindex $left 0]
    puts "Spares: [plain_name $cell] on $clock uncovered, [llength $left] flip-flops in all"
    add_cluster {*}[center $cell] 0 $clock
    incr hole_clusters
  }
}
puts "Spares: $hole_clusters clusters added for holes"

# ----------------------------------------------------------------------------
# Supply pins and dont_touch
# ----------------------------------------------------------------------------
# global_connect skips dont_touch cells, so the supply pins are connected
# first. In run R the 1,928 spare gates and tie cells were left off VDD and
# VSS, which sign-off's grid and IR checks caught.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set kinds {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  set master [$inst getMaster]
  set key [$master getName]
  if {![dict exists $kinds $key]} {
    dict set kinds $key {0 0.0}
  }
  lassign [dict get $kinds $key] count area
  dict set kinds $key [list [incr count] [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
}
set total_count 0
set total_area 0.0
puts [format "%-20s %6s %10s" master count "area (um2)"]
dict for {key value} $kinds {
  lassign $value count area
  puts [format "%-20s %6d %10.1f" $key $count $area]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts [format "%-20s %6d %10.1f" total $total_count $total_area]
puts "Spares: [dict size $clusters] clusters"
