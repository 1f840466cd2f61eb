# ============================================================================
# check_views.tcl: hand-off views complete, pins against the netlist
# ============================================================================

set folder   [lindex $argv 0]
set failures 0

proc report {ok item text} {
  if {$ok} {
    puts "pass  $item: $text"
  } else {
    puts "FAIL  $item: $text"
    incr ::failures
  }
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# A few names of a list, for the report
proc sample {names} {
  set shown [lrange [lsort -dictionary $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown ...
  }
  return [string trimright " [join $shown]"]
}

# Pins of a view (dict of name and direction) against the netlist's ports
proc compare {item pins} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $::ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned $name
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $::ports $name]} {
      lappend extra $name
    }
  }
  report [expr {[llength $missing] == 0}] $item "[llength $missing] ports missing[sample $missing]"
  report [expr {[llength $extra] == 0}] $item "[llength $extra] pins not in the netlist[sample $extra]"
  report [expr {[llength $turned] == 0}] $item "[llength $turned] pins of another direction[sample $turned]"
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
set modes   {func shift}
set corners {slow fast}
set names {tbf.gds tbf.lef tbf.v tbf_func.sdc tbf_shift.sdc tbf_slow.spef tbf_fast.spef}
foreach mode $modes {
  foreach corner $corners {
    lappend names tbf_${mode}_$corner.lib
  }
}
foreach name $names {
  set path [file join $folder $name]
  if {![file isfile $path]} {
    report 0 files "$name missing"
  } else {
    report [expr {[file size $path] > 0}] files "$name [file size $path] bytes"
  }
}

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
set ports {}
set netlist [file join $folder tbf.v]
if {[file isfile $netlist]} {
  foreach line [read_lines $netlist] {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
  }
}
report [expr {[dict size $ports] > 0}] netlist "[dict size $ports] ports"

# ----------------------------------------------------------------------------
# Abstract pins
# ----------------------------------------------------------------------------
# Supply pins are counted apart, since the netlist has no supply ports. An
# input needs its gate area and an output its diffusion area.
set lef [file join $folder tbf.lef]
set lef_pins {}
set lef_supplies {}
if {[file isfile $lef]} {
  set supplies {}
  set antennas {}
  set name ""
  foreach line [read_lines $lef] {
    set words [string trim $line " \t;"]
    if {[regexp {^PIN\s+(\S+)$} $words -> name]} {
      dict set lef_pins $name ""
      dict set antennas $name {}
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^DIRECTION\s+(\S+)$} $words -> direction]} {
      dict set lef_pins $name [string tolower $direction]
    } elseif {[regexp {^USE\s+(POWER|GROUND)$} $words -> use]} {
      dict unset lef_pins $name
      dict set supplies $name $use
    } elseif {[regexp {^ANTENNA(GATE|DIFF)AREA\s+[0-9.]+$} $words -> kind]} {
      dict lappend antennas $name $kind
    } elseif {$words eq "END $name"} {
      set name ""
    }
  }
  compare lef $lef_pins

  set needs {input GATE output DIFF}
  set bare {}
  dict for {name direction} $lef_pins {
    set kinds [expr {[dict exists $needs $direction] ? [dict get $needs $direction] : {GATE DIFF}}]
    foreach kind $kinds {
      if {$kind ni [dict get $antennas $name]} {
        lappend bare $name
        break
      }
    }
  }
  report [expr {[llength $bare] == 0}] lef "[llength $bare] signal pins without antenna data[sample $bare]"

  set uses [lsort -unique [dict values $supplies]]
  report [expr {$uses eq {GROUND POWER}}] lef "supply pins [lsort [dict keys $supplies]]"
  set lef_supplies $supplies
}

# ----------------------------------------------------------------------------
# Liberty pins
# ----------------------------------------------------------------------------
foreach mode $modes {
  foreach corner $corners {
    set item "liberty $mode $corner"
    set liberty [file join $folder tbf_${mode}_$corner.lib]
    if {![file isfile $liberty]} {
      continue
    }
    set pins {}
    set supplies {}
    set name ""
    foreach line [read_lines $liberty] {
      if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library]} {
        report [string match tbf_${mode}_${corner}_* $library] $item "library $library"
      } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> supply]} {
        lappend supplies $supply
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        dict set pins $name ""
      } elseif {$name ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        dict set pins $name $direction
        set name ""
      }
    }
    compare $item $pins
    set absent {}
    foreach name [dict keys $lef_pins] {
      if {![dict exists $pins $name]} {
        lappend absent $name
      }
    }
    report [expr {[llength $absent] == 0}] $item "[llength $absent] signal pins of the LEF missing[sample $absent]"
    report [expr {[lsort $supplies] eq [lsort [dict keys $lef_supplies]]}] $item "supply pins [lsort $supplies]"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The hand-off SDC must read alone, so it may source no file. Its header
# names the run and the commit that wrote it.
foreach mode $modes {
  set item "sdc $mode"
  set sdc [file join $folder tbf_$mode.sdc]
  if {![file isfile $sdc]} {
    continue
  }
  set sourced {}
  set run    missing
  set commit missing
  set clocks {}
  foreach line [read_lines $sdc] {
    if {[regexp {(?:^|[;\[])\s*source\s+(\S+)} $line -> path]} {
      lappend sourced $path
    } elseif {[regexp {^#\s+Run\s+(\S.*)$} $line -> run]} {
      continue
    } elseif {[regexp {^#\s+Commit\s+(\S+)} $line -> commit]} {
      continue
    } elseif {[regexp {^\s*create_clock\s.*-name\s+(\S+)} $line -> clock]} {
      lappend clocks $clock
    }
  }
  report [expr {[llength $sourced] == 0}] $item "[llength $sourced] files sourced[sample $sourced]"
  report [expr {$run ne "missing" && $commit ne "missing"}] $item "header run $run commit $commit"
  report [expr {[llength $clocks] > 0}] $item "clocks [lsort $clocks]"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_views: $failures failures in $folder"
  exit 1
}
puts "check_views: every view of $folder is present and standalone, and its pins match the netlist"
