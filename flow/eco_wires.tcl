# ============================================================================
# eco_wires.tcl: routed changed nets copied into the patched database
# ============================================================================
# The steps are those of odb's DEF reader (scripts/eco_wires.py), so a net
# gets the wiring that reading the routing session's DEF would give it.

source flow/settings.tcl
read_db $::env(ECO_INPUT).odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set stem  $::env(ECO_OUTPUT)

source flow/eco_common.tcl

set changed [dict create]
foreach name [read_names $::env(ECO_INPUT).changed_nets] {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco_wires: no changed net $name in the patched database"
  }
  dict set changed [$net getName] $net
}
set used [read_names $::env(ECO_INPUT).spares_used]

# ----------------------------------------------------------------------------
# Wiring of the routed nets
# ----------------------------------------------------------------------------
set encoder [odb::dbWireEncoder]
set nets 0
set file [open $::env(ECO_WIRES)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  set arguments [lrange [split $line " "] 1 end]
  switch -- [lindex [split $line " "] 0] {
    net {
      set net [$block findNet [lindex $arguments 0]]
      if {$net eq "NULL"} {
        error "eco_wires: no net [lindex $arguments 0] in the patched database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      set layer [$tech findLayer [lindex $arguments 0]]
      if {$layer eq "NULL"} {
        error "eco_wires: no layer [lindex $arguments 0]"
      }
      $encoder newPath $layer [lindex $arguments 1]
    }
    point {
      $encoder addPoint {*}$arguments
    }
    via {
      set via [$tech findVia [lindex $arguments 0]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $arguments 0]]
        if {$via eq "NULL"} {
          error "eco_wires: via [lindex $arguments 0] is in neither the technology nor the patched database"
        }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}$arguments
    }
    end {
      $encoder end
      incr nets
    }
    default {
      error "eco_wires: unparsed line '$line'"
    }
  }
}
close $file
puts "Wires: $nets nets encoded"

# ----------------------------------------------------------------------------
# Repair route
# ----------------------------------------------------------------------------
# Every net is ordinary again here. The router clears what the routing session
# left at held wiring, and moves only the nets in the way, which the frozen
# check counts.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $threads
set route_args [list -droute_end_iter $route_iterations -output_drc $stem.drc.rpt -verbose 1]
detailed_route {*}$route_args

# Nets still above the antenna limit get idle spares' inputs as gate area
source flow/eco_antenna.tcl
check_antennas -report_file $stem.antenna.rpt

set list [open $stem.changed_nets w]
dict for {name net} $changed {
  puts $list [string map {\\ {}} $name]
}
close $list

set list [open $stem.spares_used w]
foreach spare $used {
  puts $list $spare
}
close $list

write_db $stem.odb
write_def $stem.def
