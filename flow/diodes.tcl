# ============================================================================
# diodes.tcl: antenna diodes at the SRAM pins
# ============================================================================
# check_antennas sees only an SRAM pin's gate area, not the metal inside the
# macro that joins that gate, which takes up to 41% of the cumulative limit
# (ANTENNAMAXAREACAR up to 82.4 against 200). So every SRAM input, the clock
# pins among them, gets a diode of its own beside the pin, just outside the
# pin keep-out, where the first wire from the pin reaches it. And every
# standard-cell input that an SRAM output drives gets a diode beside its
# cell, since the SRAM's driver counts only from the metal that joins it.
#
# diode_add_missing adds a diode wherever none of the net's diodes lies
# within reach. diode_place repeats it with legalization until none is
# missing, at the global route stage after its timing repair, where it adds
# them all. The ECO rounds call diode_add_missing after their repair and
# before their own legalization.

set diode_cell          sg13g2_antennanp
set diode_cell_pin      A
set diode_prefix        sram_diode_
# Distance from the pin keep-out's outer edge to the diode before
# legalization, um
set diode_pin_clearance 0.5
# A diode serves an SRAM input within this distance of the pin, and a cell
# input within this distance of the cell, centre to centre, Manhattan, um.
# Legalization moved the diodes at the densest pin groups up to 32 um from
# their targets, and cells up to 43 um (3_2_detail_place of release 1.4).
set diode_pin_reach  [expr {$pin_keepout + 50.0}]
set diode_sink_reach 40.0

set diode_block  [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
if {$diode_master eq "NULL"} {
  error "diodes: no master $diode_cell"
}
set diode_target {}

proc diode_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Target of a pin's diode: outward from the macro edge that the pin lies on
proc diode_pin_target {inst_box px py} {
  set offset [ord::microns_to_dbu [expr {$::pin_keepout + $::diode_pin_clearance}]]
  set width  [$::diode_master getWidth]
  set gaps [list \
    [list west  [expr {$px - [$inst_box xMin]}]] \
    [list east  [expr {[$inst_box xMax] - $px}]] \
    [list south [expr {$py - [$inst_box yMin]}]] \
    [list north [expr {[$inst_box yMax] - $py}]]]
  switch [lindex [lsort -integer -index 1 $gaps] 0 0] {
    west  { return [list [expr {[$inst_box xMin] - $offset - $width}] $py] }
    east  { return [list [expr {[$inst_box xMax] + $offset}] $py] }
    south { return [list $px [expr {[$inst_box yMin] - $offset}]] }
    north { return [list $px [expr {[$inst_box yMax] + $offset}]] }
  }
}

# Whether a diode on the net lies within reach (um) of the point
proc diode_within {net point reach} {
  set limit [ord::microns_to_dbu $reach]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::diode_cell} {
      continue
    }
    lassign [diode_center [$inst getBBox]] x y
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $limit} {
      return 1
    }
  }
  return 0
}

proc diode_add {net x y kind} {
  set index [llength [dict keys $::diode_target]]
  set name [format "%s%s_%d" $::diode_prefix $kind $index]
  while {[$::diode_block findInst $name] ne "NULL"} {
    incr index
    set name [format "%s%s_%d" $::diode_prefix $kind $index]
  }
  set inst [odb::dbInst_create $::diode_block $::diode_master $name]
  if {$inst eq "NULL"} {
    error "diodes: could not create $name"
  }
  # Centred on the target's row
  set row_dbu [ord::microns_to_dbu $::row_height]
  $inst setLocation [expr {int($x)}] [expr {int($y - $row_dbu / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $::diode_cell_pin] connect $net
  dict set ::diode_target $name [list [$inst getLocation] $kind]
  return $inst
}

proc diode_add_missing {} {
  set added(pin) 0
  set added(sink) 0
  set pins 0
  set sinks 0
  foreach inst [$::diode_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        incr pins
        set point [diode_center [$iterm getBBox]]
        if {![diode_within $net $point $::diode_pin_reach]} {
          lassign [diode_pin_target $inst_box {*}$point] x y
          diode_add $net $x $y pin
          incr added(pin)
        }
      } elseif {$direction eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {$sink_inst eq $inst || [[$sink getMTerm] getIoType] ne "INPUT"
              || [[$sink_inst getMaster] getName] eq $::diode_cell} {
            continue
          }
          if {[[$sink_inst getMaster] isBlock]} {
            error "diodes: SRAM output [$inst getName]/[[$iterm getMTerm] getName] drives another macro"
          }
          incr sinks
          set box [$sink_inst getBBox]
          if {![diode_within $net [diode_center $box] $::diode_sink_reach]} {
            diode_add $net [$box xMax] [lindex [diode_center $box] 1] sink
            incr added(sink)
          }
        }
      }
    }
  }
  puts [format "Antenna diodes: %d SRAM inputs, %d added; %d cell inputs driven by SRAMs, %d added" \
    $pins $added(pin) $sinks $added(sink)]
  if {$pins == 0} {
    error "diodes: no SRAM input found"
  }
  if {$added(pin) + $added(sink) > 0} {
    global_connect
  }
  return [expr {$added(pin) + $added(sink)}]
}

proc diode_place {} {
  for {set round 0} {$round < 4} {incr round} {
    if {[diode_add_missing] == 0} {
      return
    }
    detailed_placement
  }
  error "diodes: pins without a diode in reach after four rounds of legalization"
}

# After legalization: how far the diodes added in this session moved
proc diode_report_displacement {} {
  foreach kind {pin sink} {
    set worst($kind) 0.0
    set far($kind) 0
  }
  dict for {name entry} $::diode_target {
    lassign $entry target kind
    set inst [$::diode_block findInst $name]
    lassign [$inst getLocation] x y
    set moved [ord::dbu_to_microns [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]
    set worst($kind) [expr {max($worst($kind), $moved)}]
    if {$moved > 10.0} {
      incr far($kind)
    }
  }
  puts [format "Diodes moved by legalization: at SRAM inputs worst %.2f um, %d over 10 um; at cells worst %.2f um, %d over 10 um" \
    $worst(pin) $far(pin) $worst(sink) $far(sink)]
}
