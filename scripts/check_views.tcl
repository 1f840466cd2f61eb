# ============================================================================
# check_views.tcl: hand-off views present, pins against the netlist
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
set names {
  tbf.gds tbf.lef tbf.v tbf_slow.lib tbf_fast.lib
  tbf_slow.spef tbf_fast.spef tbf_func.sdc tbf_shift.sdc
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
# Supply pins are counted apart, since the netlist has no supply ports
set lef [file join $folder tbf.lef]
set lef_supplies {}
if {[file isfile $lef]} {
  set pins {}
  set supplies {}
  set name ""
  foreach line [read_lines $lef] {
    set words [string trim $line " \t;"]
    if {[regexp {^PIN\s+(\S+)$} $words -> name]} {
      dict set pins $name ""
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^DIRECTION\s+(\S+)$} $words -> direction]} {
      dict set pins $name [string tolower $direction]
    } elseif {[regexp {^USE\s+(POWER|GROUND)$} $words -> use]} {
      dict unset pins $name
      dict set supplies $name $use
    } elseif {$words eq "END $name"} {
      set name ""
    }
  }
  compare lef $pins
  set uses [lsort -unique [dict values $supplies]]
  report [expr {$uses eq {GROUND POWER}}] lef "supply pins [lsort [dict keys $supplies]]"
  set lef_supplies $supplies
}

# ----------------------------------------------------------------------------
# Liberty pins
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  set liberty [file join $folder tbf_$corner.lib]
  if {![file isfile $liberty]} {
    continue
  }
  set pins {}
  set supplies {}
  set name ""
  foreach line [read_lines $liberty] {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library]} {
      report [string match *$corner* $library] "liberty $corner" "library $library"
    } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> supply]} {
      lappend supplies $supply
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      dict set pins $name ""
    } elseif {$name ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $name $direction
      set name ""
    }
  }
  compare "liberty $corner" $pins
  report [expr {[lsort $supplies] eq [lsort [dict keys $lef_supplies]]}] "liberty $corner" "supply pins [lsort $supplies]"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_views: $failures failures in $folder"
  exit 1
}
puts "check_views: every view of $folder is present and its pins match the netlist"
