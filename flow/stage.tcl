# ============================================================================
# stage.tcl: database load and save for each flow stage
# ============================================================================

# From the clock tree on, the slow and the fast corner are loaded together
proc open_stage {{corners slow}} {
  if {$corners eq "slow"} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
  } else {
    define_corners slow fast
    foreach lib $::slow_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
      read_liberty -corner fast $lib
    }
  }
  read_db $::env(STAGE_INPUT)
  read_constraints
  source $::platform_dir/setRC.tcl
  if {$corners ne "slow"} {
    scale_wire_rc slow $::wire_rc_scale(slow)
    scale_wire_rc fast $::wire_rc_scale(fast)
  } else {
    scale_wire_rc "" $::wire_rc_scale(slow)
  }
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# The platform's wire RC is nominal, while sign-off extracts the slow corner
# with maximum and the fast corner with minimum RC. Each corner's estimate
# is scaled to match, so that repair sees the sign-off wire delays.
proc scale_wire_rc {corner scale} {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set file [open $::platform_dir/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line -> command]} {
      continue
    }
    set words [lrange $line 1 end]
    foreach key {-resistance -capacitance} {
      set index [lsearch -exact $words $key]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
      }
    }
    $command {*}$corner_args {*}$words
  }
  close $file
}

# A constraint that matches nothing stops the flow
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc constraints/tbf_func.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "constraints/tbf_func.sdc does not read cleanly"
  }
}

# Unconstrained endpoints, unclocked registers and loops stop the flow. Scan
# pins that no net reaches yet wait for chain stitching.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set messages [sta::redirect_string_end]
  set faults {}
  foreach line [split $messages \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL" && [regexp {/SC[DE]$} $name]} {
      continue
    }
    lappend faults $name
  }
  if {[llength $faults]} {
    puts $messages
    error "check_setup: [llength $faults] faults, first [lindex $faults 0]"
  }
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)
}

# The one instance of a master whose name, without escapes, fits the pattern
proc find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern of $master_name: [llength $found] instances found, one expected"
  }
  return [lindex $found 0]
}
