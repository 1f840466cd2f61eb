# ============================================================================
# spare_bad.tcl: placed databases with faulty spare cells
# ============================================================================

source flow/settings.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set work $::env(BAD_DIR)
set expected [open $work/expected.txt w]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Spares by name
# ----------------------------------------------------------------------------
set spare_pattern "^(${spare_prefix}_x(\[0-9\]{4})_y(\[0-9\]{4}))_"
set spares {}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [plain [$inst getName]] -> cluster x y]} {
    dict set spares [plain [$inst getName]] $inst
    dict lappend clusters $cluster $inst
  }
}
if {![dict size $spares]} {
  error "$::env(CHECK_ODB) holds no spare cells"
}

proc first_spare {kind} {
  foreach name [lsort [dict keys $::spares]] {
    if {[regexp "_${kind}_\[0-9\]+\$" $name]} {
      return [dict get $::spares $name]
    }
  }
  error "no spare of kind $kind"
}

# Output net of the first functional cell of a master
proc functional_net {master_name pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [dict exists $::spares [plain [$inst getName]]]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no functional $master_name with a net on $pin"
}

# Spare and nets are freed for the change and keep their flags afterwards
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set flags {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL"} {
      lappend flags $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach {object flag} $flags {
    $object setDoNotTouch $flag
  }
  return $old
}

proc write_case {name lines} {
  write_db $::work/$name.odb
  foreach line $lines {
    puts $::expected "$name\t$line"
  }
  puts "$name: written"
}

set functional [functional_net sg13g2_nand2_1 Y]
set functional_name [plain [$functional getName]]

# ----------------------------------------------------------------------------
# (a) Floating input
# ----------------------------------------------------------------------------
set spare [first_spare nand2]
set iterm [$spare findITerm A]
set tie_net [reconnect $iterm NULL]
write_case floating [list "FAIL  tie: [plain [$spare getName]]/A is floating"]
reconnect $iterm $tie_net

# ----------------------------------------------------------------------------
# (b) Input on a functional net
# ----------------------------------------------------------------------------
set spare [first_spare xor2]
set iterm [$spare findITerm B]
set tie_net [reconnect $iterm $functional]
set where "[plain [$spare getName]]/B"
write_case functional_input [list \
  "FAIL  tie name: $where is on net $functional_name, no tie net of" \
  "FAIL  tie driver: $where on net $functional_name is driven by instance "]
reconnect $iterm $tie_net

# ----------------------------------------------------------------------------
# (c) Output on a functional net
# ----------------------------------------------------------------------------
set spare [first_spare inv]
set iterm [$spare findITerm Y]
reconnect $iterm $functional
write_case functional_output [list "FAIL  output: [plain [$spare getName]]/Y drives net $functional_name"]
reconnect $iterm NULL

# ----------------------------------------------------------------------------
# (c2) Supply pins: one spare's power pin off the grid, another's ground pin
# on the power net
# ----------------------------------------------------------------------------
proc supply_pin {inst type} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq $type} {
      return $iterm
    }
  }
  error "[plain [$inst getName]] has no $type pin"
}
set cut [first_spare nor2]
set cut_pin [supply_pin $cut POWER]
set cut_net [reconnect $cut_pin NULL]
set swapped [first_spare aoi21]
set swapped_pin [supply_pin $swapped GROUND]
set swapped_net [reconnect $swapped_pin $cut_net]
write_case supply [list \
  "FAIL  supply: [plain [$cut getName]]/[[$cut_pin getMTerm] getName] (power) is on no net" \
  "FAIL  supply: [plain [$swapped getName]]/[[$swapped_pin getMTerm] getName] (ground) is on net [plain [$cut_net getName]] of type power"]
reconnect $cut_pin $cut_net
reconnect $swapped_pin $swapped_net

# ----------------------------------------------------------------------------
# (d) Hole: one cluster deleted
# ----------------------------------------------------------------------------
# The cluster with the most logic cells within 40 um of its target, among
# those at least a pitch inside the core, so that its neighbours lie too
# far for the radius
set core [$block getCoreArea]
set reach [expr {int([ord::microns_to_dbu 40.0])}]
set inside [ord::microns_to_dbu $spare_pitch]
set targets {}
dict for {cluster members} $clusters {
  regexp $spare_pattern ${cluster}_ -> cluster x y
  set x [expr {[ord::microns_to_dbu [scan $x %d]] + [[$block getDieArea] xMin]}]
  set y [expr {[ord::microns_to_dbu [scan $y %d]] + [[$block getDieArea] yMin]}]
  if {$x - [$core xMin] < $inside || [$core xMax] - $x < $inside || $y - [$core yMin] < $inside || [$core yMax] - $y < $inside} {
    continue
  }
  dict lappend targets "[expr {$x / $reach}],[expr {$y / $reach}]" [list $cluster $x $y]
}
set score {}
foreach inst [$block getInsts] {
  if {[dict exists $spares [plain [$inst getName]]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]"
      if {![dict exists $targets $key]} {
        continue
      }
      foreach target [dict get $targets $key] {
        lassign $target cluster target_x target_y
        if {abs($x - $target_x) + abs($y - $target_y) <= $reach} {
          dict incr score $cluster
        }
      }
    }
  }
}
if {![dict size $score]} {
  error "no cluster inside the core has logic cells near its target"
}
set hole [lindex [lsort -stride 2 -index 1 -integer -decreasing $score] 0]
puts "hole cluster: $hole, [dict get $score $hole] cells within 40 um of its target"

set tie_nets {}
foreach inst [dict get $clusters $hole] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tie_nets [$iterm getNet]
    }
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}
foreach inst [dict get $clusters $hole] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
write_case hole [list "FAIL  logic inv: worst "]
puts $expected "hole_cluster\t$hole"
close $expected
