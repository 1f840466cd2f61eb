# ============================================================================
# eco_wires.tcl: routed changed nets encoded into the patched database
# ============================================================================
# The steps are those of odb's DEF reader (scripts/eco_wires.py), so a net
# gets the wiring that reading the routing session's DEF would give it.

source flow/settings.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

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

write_db $::env(ECO_OUTPUT)
