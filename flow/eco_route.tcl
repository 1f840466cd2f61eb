# ============================================================================
# eco_route.tcl: changed nets routed with every other wire held
# ============================================================================
# The detailed router moves the wires of nets that it was not asked to route,
# whatever their wire type, but it leaves special wiring alone. In this
# scratch session, read from the patched DEF, every unchanged net becomes a
# special net, so that only the changed nets are routed. Their wiring goes
# back into the patched database by flow/eco_wires.tcl.

source flow/settings.tcl
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_INPUT).def
set block [ord::get_db_block]
set stem  $::env(ECO_OUTPUT)

source flow/eco_common.tcl

set changed [dict create]
foreach name [read_names $::env(ECO_INPUT).changed_nets] {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco_route: changed net $name is not an ordinary net of the patched DEF"
  }
  dict set changed [$net getName] $net
}
# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------
# The path iterator passes over the detailed router's patch rectangles (RECT
# in the DEF), so they are read from the wire's opcodes. Without them the
# router places new wires too close to the patches of held nets.
set rect_opcode 14
set held 0
set held_shapes 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]

  # Segments and vias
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

  # Patch rectangles: layers in decoding order, offsets from the last point
  set rect_layers {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend rect_layers [$decoder getLayer]
    }
  }
  set rects 0
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) != $rect_opcode} {
      continue
    }
    set point [expr {$index - 1}]
    while {$point >= 0 && ([$wire getOpcode $point] & 0x1F) ni {4 5 6}} {
      incr point -1
    }
    if {$point < 0 || $rects >= [llength $rect_layers]} {
      error "eco_route: patch rectangle of [$net getName] without a point or a layer"
    }
    lassign [$wire getCoord $point] x y
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
    odb::dbSBox_create $swire [lindex $rect_layers $rects] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
    incr rects
    incr held_shapes
  }
  if {$rects != [llength $rect_layers]} {
    error "eco_route: [$net getName] has [llength $rect_layers] patch rectangles, $rects read"
  }

  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held: $held nets with $held_shapes shapes as special wiring, [dict size $changed] changed nets to route"

# ----------------------------------------------------------------------------
# Global route and antenna jumpers
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# Jumpers need global routes, which only the changed nets have here. The
# margin is wider than the flow's 30%, because long patch nets end on
# size-1 inputs.
repair_antennas -jumper_only -iterations $antenna_iterations -ratio_margin 50

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Violations at held wiring stay put, so the router stops early. The repair
# route of eco_wires.tcl, where every net is ordinary again, clears them.
set_thread_count $threads
detailed_route -droute_end_iter 20 -output_drc $stem.drc.rpt -verbose 1

set violations [expr {[file exists $stem.drc.rpt] ? [regexp -all {violation type} [read [open $stem.drc.rpt]]] : 0}]
puts "Route: $violations router violations left at held wiring or among the changed nets"

set list [open $stem.nets w]
dict for {name net} $changed {
  puts $list [string map {\\ {}} $name]
}
close $list

write_def $stem.def
