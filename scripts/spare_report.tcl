# ============================================================================
# spare_report.tcl: cells, spares and clocks of a database as text
# ============================================================================

source flow/settings.tcl

foreach name {SPARE_ODB SPARE_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(SPARE_ODB)]} {
  error "$::env(SPARE_ODB) is missing or unreadable"
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(SPARE_ODB) holds no block"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

set dump [open $::env(SPARE_DUMP) w]
puts $dump "spare_dump 2"
puts $dump "database [file normalize $::env(SPARE_ODB)]"

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
foreach name {
  spare_prefix spare_logic_radius spare_flop_radius spare_logic_group spare_flop_master
  spare_clocks spare_tie_master spare_tie_pin spare_tie_fanout spare_ignored_masters
} {
  puts $dump "setting $name [concat {*}[set $name]]"
}

set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
puts $dump "die [um [$die dx]] [um [$die dy]]"

# ----------------------------------------------------------------------------
# Clock nets and registers
# ----------------------------------------------------------------------------
# From each clock port through buffers, inverters and the clock pins of
# clock gates, down to the clock pins of scan flip-flops
set clock_of_net {}
set clock_of_register {}
foreach clock $spare_clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $clock has no net"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_of_net $net]} {
      continue
    }
    dict set clock_of_net $net $clock
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
        dict set clock_of_register $inst $clock
      } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] || ([regexp {^sg13g2_s?lgcp_[0-9]+$} $master] && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Fill cells are counted by master only. A clock-tree cell drives a clock
# net, and every other cell is logic unless the plan ignores its master.
set spare_pattern "^${spare_prefix}_x\[0-9\]{4}_y\[0-9\]{4}_"
set masters {}
set spares {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  dict incr masters $master
  if {[lsearch -exact $fill_cells $master_name] >= 0} {
    continue
  }
  set name [plain [$inst getName]]
  if {[$master isBlock]} {
    set role macro
  } elseif {[regexp $spare_pattern $name]} {
    set role spare
    lappend spares $inst
  } else {
    set role logic
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $clock_of_net [$iterm getNet]]} {
        set role clock_tree
      }
    }
    if {$role eq "logic"} {
      foreach pattern $spare_ignored_masters {
        if {[string match $pattern $master_name]} {
          set role ignored
        }
      }
    }
  }
  set box [$inst getBBox]
  set status [expr {[$inst isPlaced] ? "placed" : "unplaced"}]
  puts $dump [format "cell %s %s %s %s %s %s %d" $name $master_name $role $status \
    [um [expr {([$box xMin] + [$box xMax]) / 2 - $die_x}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2 - $die_y}]] [$inst isDoNotTouch]]
  if {[dict exists $clock_of_register $inst] && $role ne "spare"} {
    puts $dump "flop $name [dict get $clock_of_register $inst]"
  }
  incr cells
}

dict for {master count} $masters {
  if {![$master isBlock]} {
    set fill [expr {[lsearch -exact $fill_cells [$master getName]] >= 0}]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    puts $dump [format "master %s %d %.4f %d" [$master getName] $count $area $fill]
  }
}

# ----------------------------------------------------------------------------
# Spare connections
# ----------------------------------------------------------------------------
set nets {}
foreach inst $spares {
  set name [plain [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      # Supply pins: the pin's type and the net's, so that a pin left off
      # the grid or on the wrong supply shows in the report
      set net_name [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
      set net_type [expr {$net eq "NULL" ? "-" : [$net getSigType]}]
      puts $dump "supply $name [[$iterm getMTerm] getName] [$iterm getSigType] $net_name $net_type"
      continue
    }
    set direction [expr {[$iterm isInputSignal] ? "in" : [$iterm isOutputSignal] ? "out" : "inout"}]
    set net_name [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
    set clock [expr {[dict exists $clock_of_net $net] ? [dict get $clock_of_net $net] : "-"}]
    puts $dump "pin $name [[$iterm getMTerm] getName] $direction $net_name $clock"
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
}

foreach net [dict keys $nets] {
  set name [plain [$net getName]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $dump "driver $name instance [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      puts $dump "driver $name port [plain [$bterm getName]] - -"
    } else {
      incr loads
    }
  }
  puts $dump "net $name [$net isDoNotTouch] $loads"
}

puts $dump "end $cells"
close $dump
puts "spare_report: [llength $spares] cells named $spare_prefix, $cells cells in all, written to $::env(SPARE_DUMP)"
