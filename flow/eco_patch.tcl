# ============================================================================
# eco_patch.tcl: spare gates wired into the base
# ============================================================================

source flow/settings.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set stem  $::env(ECO_OUTPUT)

# The global router follows the edits from here, so that the changed nets
# get guides among the kept wires for the repair route of eco_wires.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

source flow/eco_common.tcl

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Buffers are passed through, as the plan's paths leave them out
proc through_buffers {net} {
  while {[is_buffer [driver_of $net]]} {
    set net [pin_net [driver_of $net] A]
  }
  return $net
}

# Net reached from a register's D pin through the drivers' named pins; with
# last_buffer, the net at the last pin, ahead of any buffer on it
proc follow {register path {last_buffer 0}} {
  set net [through_buffers [pin_net [find_inst $register] D]]
  set raw $net
  foreach pin [split $path /] {
    set raw [pin_net [driver_of $net] $pin]
    set net [through_buffers $raw]
  }
  return [expr {$last_buffer ? $raw : $net}]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set taps  {}
set cuts  {}
set rewires {}
set gates {}
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split [regsub -all {\s+} [string trim $line] " "] " "]
  switch -- [lindex $words 0] {
    changed {}
    tap     { lappend taps [lrange $words 1 end] }
    qreg    { lappend taps [linsert [lrange $words 1 end] 0 qreg] }
    qgate   { lappend taps [linsert [lrange $words 1 end] 0 qgate] }
    cut     { lappend cuts [lrange $words 1 end] }
    rewire  { lappend rewires [lrange $words 1 end] }
    gate    { lappend gates [lrange $words 1 end] }
    default { error "eco_patch: unparsed plan line '$line'" }
  }
}
close $file
puts "Plan: [llength $taps] taps, [llength $cuts] cuts, [llength $gates] gates"

# ----------------------------------------------------------------------------
# Taps, found from the beat registers
# ----------------------------------------------------------------------------
# Cells that read a net, buffers passed through
proc loads_of {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach cell [loads_of [pin_net $inst X]] {
        lappend cells $cell
      }
    } else {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco_patch: [$inst getName] has no output"
}

# tap: from a beat register's D pin through the named pins; qreg: a register's
# output; qgate: the output of the one cell of a master whose inputs are the
# nets of taps named before it, buffers passed through
set tap_net [dict create]
foreach tap $taps {
  switch -- [lindex $tap 0] {
    qreg {
      lassign $tap kind field name register expected
      set net [pin_net [find_inst $register] Q]
    }
    qgate {
      set inputs [lassign $tap kind field name master expected]
      set nets {}
      foreach input $inputs {
        if {![dict exists $tap_net "tap_${field}_$input"]} {
          error "eco_patch: tap $name of field $field reads $input, which is not named before it"
        }
        lappend nets [dict get $tap_net "tap_${field}_$input"]
      }
      set wanted [lsort [lmap n $nets {$n getName}]]
      set matches {}
      foreach inst [loads_of [lindex $nets 0]] {
        if {[[$inst getMaster] getName] ne $master} {
          continue
        }
        set reads {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend reads [[through_buffers [$iterm getNet]] getName]
          }
        }
        if {[lsort $reads] eq $wanted} {
          lappend matches $inst
        }
      }
      if {[llength $matches] != 1} {
        error "eco_patch: tap $name of field $field: [llength $matches] $master cells read $wanted"
      }
      set net [output_net [lindex $matches 0]]
    }
    default {
      lassign $tap field name register path expected polarity
      set net [follow $register [expr {$path eq "-" ? "" : $path}]]
    }
  }
  if {[$net getName] ne [db_name $expected]} {
    error "eco_patch: tap $name of field $field reaches [$net getName], plan $expected"
  }
  dict set tap_net "tap_${field}_$name" $net
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
set changed [dict create]
set used {}
set new_nets [dict create]

proc patch_net {name} {
  global block tap_net new_nets
  if {[dict exists $tap_net $name]} {
    return [dict get $tap_net $name]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block eco_$name]
    if {$net eq "NULL"} {
      error "eco_patch: net eco_$name exists already"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

foreach gate $gates {
  lassign $gate spare master kind
  set inst [find_inst $spare]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco_patch: $spare is a [[$inst getMaster] getName], plan $master"
  }
  $inst setDoNotTouch 0
  foreach connection [lrange $gate 3 end] {
    lassign [split $connection =] pin name
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$iterm isOutputSignal]} {
        error "eco_patch: output $spare/$pin is already on [$old getName]"
      }
      dict set changed [$old getName] $old
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    set net [patch_net $name]
    $iterm connect $net
    dict set changed [$net getName] $net
  }
  lappend used $spare
}

# ----------------------------------------------------------------------------
# Cuts: each slot's bit 0 multiplexer takes the patch output
# ----------------------------------------------------------------------------
# The base's bit 0 buffer keeps its input and is left without a load
foreach cut $cuts {
  set registers [lassign $cut field pin]
  set net [patch_net out_$field]
  foreach register $registers {
    set mux [driver_of [through_buffers [pin_net [find_inst $register] D]]]
    set iterm [$mux findITerm $pin]
    set old [$iterm getNet]
    if {[through_buffers $old] ne [dict get $tap_net "tap_${field}_bit0"]} {
      error "eco_patch: [$mux getName]/$pin is on [$old getName], not on bit 0 of field $field"
    }
    $iterm disconnect
    $iterm connect $net
    dict set changed [$old getName] $old
  }
  dict set changed [$net getName] $net
}

# Rewires: the gate that drives bit 0 takes the patch on the pin that read
# the net from the plan's source
foreach rewire $rewires {
  lassign $rewire field pin source
  set inst [driver_of [dict get $tap_net "tap_${field}_bit0"]]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[[through_buffers $old] getName] ne [db_name $source]} {
    error "eco_patch: [$inst getName]/$pin is on [$old getName], not on $source"
  }
  set net [patch_net out_$field]
  $iterm disconnect
  $iterm connect $net
  dict set changed [$old getName] $old
  dict set changed [$net getName] $net
}

# Every patch net must have one driver and a load
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "eco_patch: net [$net getName] has $drivers drivers and $loads loads"
  }
}

# ----------------------------------------------------------------------------
# Changed nets without wires
# ----------------------------------------------------------------------------
# flow/eco_route.tcl routes them in a session of its own, with every other
# wire held, and flow/eco_wires.tcl copies their wires back
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Patch: [llength $used] spares used, [dict size $new_nets] new nets, [dict size $changed] changed nets"

global_route -end_incremental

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
