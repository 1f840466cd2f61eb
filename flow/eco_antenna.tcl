# ============================================================================
# eco_antenna.tcl: antenna repair of a routed patch with idle spare inputs
# ============================================================================
# Sourced by eco_wires.tcl after the detailed route. The patch may add no
# cell, so no diode, and the global router's jumper insertion does not run on
# a database whose nets are routed already (it works only from global
# routes). A net that breaks the antenna rule therefore gets more gate area:
# the inputs of idle spares next to the gate that breaks the rule are cut
# from their tie nets and joined to the net, and those nets are routed again.
# The spares' outputs stay open, as an idle spare's do, so the logic is
# unchanged; the spares count as used.
#
# Reads: block, stem, used (list of spares in use), changed (dict of nets
# whose wires the patch destroyed), cell_lef, route_args; writes used and
# changed.

# Gate area of each standard-cell input, from the cell LEF
proc eco_gate_areas {file} {
  set areas [dict create]
  set lef [open $file]
  set macro ""
  set pin ""
  foreach line [split [read $lef] \n] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO           { set macro [lindex $words 1] }
      PIN             { set pin [lindex $words 1] }
      ANTENNAGATEAREA { dict set areas $macro/$pin [lindex $words 1] }
    }
  }
  close $lef
  if {[dict size $areas] == 0} {
    error "eco_antenna: no ANTENNAGATEAREA in $file"
  }
  return $areas
}

# Violations of check_antennas's report: a list of {net instance pin ratio},
# with the largest ratio reported for that pin
proc eco_antenna_violations {report} {
  set file [open $report]
  set net ""
  set pin ""
  set ratio ""
  set found [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [string map {\\ {}} $name]
      set pin ""
      set ratio ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
      set ratio ""
    } elseif {[regexp {^\s+Required ratio:} $line]} {
      # The limit follows the ratio that it judges
      if {[string match *VIOLATED* $line]} {
        if {$net eq "" || $pin eq "" || $ratio eq ""} {
          error "eco_antenna: violation without net, pin and ratio in $report: '$line'"
        }
        set key [list $net $pin]
        if {![dict exists $found $key] || [dict get $found $key] < $ratio} {
          dict set found $key $ratio
        }
      }
    } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[string match *VIOLATED* $line]} {
      error "eco_antenna: unparsed violation in $report: '$line'"
    }
  }
  close $file
  set list {}
  dict for {key value} $found {
    lassign $key net pin
    set slash [string last / $pin]
    lappend list [list $net [string range $pin 0 [expr {$slash - 1}]] \
                    [string range $pin [expr {$slash + 1}] end] $value]
  }
  return $list
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Idle logic spares: named spare_*, not tie cells or flip-flops, not used, not
# on the avoid list, and every input on a tie cell's net
proc eco_idle_spares {avoid} {
  global block used
  set idle {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [regexp {_(tie|flop)_} $name]
        || [lsearch -exact $used $name] >= 0} {
      continue
    }
    set skip 0
    foreach pattern $avoid {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^sg13g2_tie} [[[driver_of $net] getMaster] getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend idle $inst
    }
  }
  return $idle
}

proc eco_read_avoid {file} {
  set avoid {}
  set list [open $file]
  foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend avoid $line
    }
  }
  close $list
  return $avoid
}

# tests/cases/eco_antenna_bad.tcl reads the procedures alone
if {[info exists ::eco_antenna_procedures_only]} {
  return
}

# Target after the repair, with room for the new branch's own metal
set eco_antenna_target 100.0
# Metal area of a new branch per um of distance (Metal2's 0.2 um width)
set eco_branch_area 0.2
# Spares joined to one net at most
set eco_antenna_max_spares 3
set eco_gate_area [eco_gate_areas $cell_lef]
set eco_avoid [eco_read_avoid flow/eco_avoid.txt]
set eco_antenna_spares {}

set round 0
while {[check_antennas -report_file $stem.antenna_$round.rpt] > 0} {
  if {$round == 3} {
    puts "Antenna: violations left after $round rounds of spare gate area"
    break
  }
  incr round
  global_route -start_incremental
  set idle [eco_idle_spares $eco_avoid]
  foreach violation [eco_antenna_violations $stem.antenna_[expr {$round - 1}].rpt] {
    lassign $violation net_name inst_name pin ratio
    set net [$block findNet [db_name $net_name]]
    set inst [find_inst $inst_name]
    set key [[$inst getMaster] getName]/$pin
    if {$net eq "NULL" || ![dict exists $eco_gate_area $key]} {
      error "eco_antenna: no net $net_name or no gate area for $key"
    }
    set gate [dict get $eco_gate_area $key]
    lassign [eco_centre $inst] x y
    # Idle spares are taken nearest first, each with every input on the net,
    # until the estimated ratio (the net's metal and the new branches' over
    # the gate area) reaches the target
    set by_distance {}
    foreach spare $idle {
      lassign [eco_centre $spare] sx sy
      lappend by_distance [list [expr {abs($sx - $x) + abs($sy - $y)}] $spare]
    }
    set metal [expr {$ratio * $gate}]
    set area $gate
    set estimate $ratio
    set taken 0
    foreach entry [lsort -real -index 0 $by_distance] {
      if {$estimate <= $eco_antenna_target || $taken == $eco_antenna_max_spares} {
        break
      }
      lassign $entry distance spare
      $spare setDoNotTouch 0
      set pins {}
      foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set spare_key [[$spare getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $eco_gate_area $spare_key]} {
          error "eco_antenna: no gate area for $spare_key"
        }
        set area [expr {$area + [dict get $eco_gate_area $spare_key]}]
        set tie [$iterm getNet]
        set held [$tie isDoNotTouch]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch $held
        $iterm connect $net
        if {[$tie getWire] ne "NULL"} {
          odb::dbWire_destroy [$tie getWire]
        }
        dict set changed [$tie getName] $tie
        lappend pins [[$iterm getMTerm] getName]
      }
      set metal [expr {$metal + $eco_branch_area * $distance}]
      set estimate [expr {$metal / $area}]
      lappend used [$spare getName]
      lappend eco_antenna_spares [$spare getName]
      set idle [lsearch -all -inline -not -exact $idle $spare]
      incr taken
      puts [format "Antenna: round %d, net %s at %s/%s (ratio %.2f): %s (%s) joined, %.0f um away, estimate %.1f" \
              $round $net_name $inst_name $pin $ratio [$spare getName] [join $pins ,] $distance $estimate]
    }
    if {$estimate > $eco_antenna_target} {
      puts [format "Antenna: round %d, net %s: estimate %.1f above %.0f with %d spares" \
              $round $net_name $estimate $eco_antenna_target $taken]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed [$net getName] $net
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
puts "Antenna: [llength $eco_antenna_spares] spares used for gate area in $round rounds"
