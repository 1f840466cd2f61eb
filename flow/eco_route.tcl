# ============================================================================
# eco_route.tcl: changed nets routed with every other wire held
# ============================================================================
# The router moves wires of nets that it was not asked to route, whatever
# their wire type. In this scratch session every unchanged net becomes a
# special net, its wires special wires, so that only the changed nets are
# routed. Their wiring is then copied into the patched database
# (scripts/eco_wires.py, flow/eco_wires.tcl). Where a changed net cannot be
# routed past held wiring, the rounds of scripts/eco_rounds.sh release the
# held net in the way, and the router may move it too.

source flow/settings.tcl
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_INPUT)
set block [ord::get_db_block]

set changed [dict create]
set file [open $::env(ECO_CHANGED)]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# Nets released after a round left a violation at their held wiring keep
# their wires as ordinary routing, which the router may move
set released [dict create]
set file [open $::env(ECO_RELEASED)]
foreach line [split [read $file] \n] {
  set name [lindex [split $line "#"] 0]
  if {[string trim $name] ne ""} {
    dict set released [string trim $name] 1
  }
}
close $file

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------
set held 0
set held_shapes 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[$net isSpecial] || [dict exists $changed $name] || [dict exists $released $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held: $held nets with $held_shapes shapes as special wiring"

set unrouted 0
dict for {name value} $changed {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "eco_route: changed net $name is not in the patched DEF"
  }
  if {[$net isSpecial]} {
    error "eco_route: changed net $name is a special net"
  }
  incr unrouted
}
puts "Changed: $unrouted nets to route, [dict size $released] held nets released"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# A violation that the router cannot clear in 20 iterations lies at held
# wiring, whose net the next round releases
set_thread_count $threads
detailed_route \
  -droute_end_iter 20 \
  -output_drc $::env(ECO_OUTPUT).drc.rpt \
  -verbose 1

write_def $::env(ECO_OUTPUT).def

set violations [expr {[file exists $::env(ECO_OUTPUT).drc.rpt] ? [regexp -all {violation type} [read [open $::env(ECO_OUTPUT).drc.rpt]]] : 0}]
puts "Routing: $violations violations left"
