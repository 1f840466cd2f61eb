# ============================================================================
# clock_report.tcl: clock skew, insertion delay and tree paths
# ============================================================================

# The flow's settings fix its own thread count, and the report keeps the one
# given to openroad
set report_threads [ord::thread_count]
source flow/settings.tcl
set_thread_count $report_threads

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The SPEFs that extract_corners wrote in the final stage, with the sign-off
# corner scales, as the final timing read them. Any warning fails the report,
# because the SPEFs may then belong to another database.
set stem $::env(CHECK_PARASITICS)
foreach corner {slow fast} {
  set spef $stem.$corner.spef
  if {![file exists $spef]} {
    error "$spef not found"
  }
  sta::redirect_string_begin
  read_spef -corner $corner $spef
  set messages [sta::redirect_string_end]
  if {[regexp -nocase {warning|error} $messages]} {
    puts [join [lrange [split $messages \n] 0 4] \n]
    error "$spef does not read cleanly"
  }
}
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# The clock pin that drives a pin: the net's driver, or a cell's clock input
proc clock_fanin {pin} {
  set found ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {$found eq "" && [sta::is_clock [$edge from_pin]]} {
      set found [$edge from_pin]
    }
  }
  $edges finish
  return $found
}

# Tree cells from the root down to the driver of a pin, each as its clock
# input and output pin
proc tree_path {pin} {
  global tree_paths
  set output [clock_fanin $pin]
  if {$output eq ""} {
    error "[get_full_name $pin]: no clock driver found"
  }
  if {[$output is_top_level_port]} {
    return {}
  }
  set cell [get_full_name [$output instance]]
  if {![info exists tree_paths($cell)]} {
    set input [clock_fanin $output]
    set tree_paths($cell) [concat [tree_path $input] [list [list $input $output]]]
  }
  return $tree_paths($cell)
}

proc arrival {pin corner} {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    return [dict get $corners $corner]
  }
  error "[get_full_name $pin]: no clock arrival"
}

proc place {pin} {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc span {values} {
  list [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]]
}

# One line for each tree cell of a path and one for the sink, with the
# distance and wire delay from the cell before
proc path_lines {stages sink time corner previous} {
  if {$sink ne ""} {
    lappend stages [list $sink {}]
  }
  set lines {}
  foreach stage $stages {
    lassign $stage input output
    lassign [place $input] x y
    if {$output eq ""} {
      set name [get_full_name $input]
      set in $time
      set out ""
    } else {
      set name [get_full_name [$input instance]]
      set in [arrival $input $corner]
      set out [ns [arrival $output $corner]]
    }
    set distance ""
    set wire ""
    if {[llength $previous]} {
      lassign $previous last_x last_y last_out
      set distance [format %.0f [expr {abs($x - $last_x) + abs($y - $last_y)}]]
      set wire [ns [expr {$in - $last_out}]]
    }
    lappend lines [string trimright [format "  %-56s %-16s %7.1f %7.1f %6s %6s %6s %6s" $name \
      [get_property [$input instance] ref_name] $x $y $distance $wire [ns $in] $out]]
    if {$output ne ""} {
      set previous [list $x $y [arrival $output $corner]]
    }
  }
  return $lines
}

# Extreme sinks with their paths from the root, and the sinks grouped by
# first-level branch and by clock gate, with the SRAM clock pins
proc tree_report {clock pins corner} {
  set times {}
  dict for {pin corners} $pins {
    dict set times $pin [dict get $corners $corner]
  }
  set order [lsort -real -stride 2 -index 1 $times]
  lassign [lrange $order 0 1] early early_time
  lassign [lrange $order end-1 end] late late_time
  set early_path [tree_path $early]
  set late_path [tree_path $late]
  if {[llength $early_path] < 2} {
    error "$clock: no tree between the clock pin and [get_full_name $early]"
  }
  set root [get_full_name [[lindex $early_path 0 0] instance]]

  # Sinks by branch and by gate, keyed by the cell's clock input
  set branches {}
  set gates {}
  dict for {pin time} $times {
    set path [tree_path $pin]
    if {[get_full_name [[lindex $path 0 0] instance]] ne $root} {
      error "$clock: [get_full_name $pin] is not below the root $root"
    }
    dict lappend branches [lindex $path 1 0] $time
    foreach stage $path {
      set cell [[lindex $stage 0] instance]
      if {![[$cell liberty_cell] is_buffer] && ![[$cell liberty_cell] is_inverter]} {
        dict lappend gates [lindex $stage 0] $time
      }
    }
  }

  set lines [list [format "%s: root %s, %d sinks, %s to %s, skew %s" $clock $root [dict size $times] \
    [ns $early_time] [ns $late_time] [ns [expr {$late_time - $early_time}]]]]

  lappend lines "" [format "  %-56s %-16s %7s %7s %6s %6s %s" "first-level branch" cell "x (um)" "y (um)" input sinks "min-max"]
  set rows {}
  dict for {input values} $branches {
    lappend rows [group_line $input $values $corner]
  }
  lappend lines {*}[lsort -dictionary $rows]

  if {[dict size $gates]} {
    lappend lines "" [format "  %-56s %-16s %7s %7s %6s %6s %s" "clock gate" cell "x (um)" "y (um)" input sinks "min-max"]
    set rows {}
    dict for {input values} $gates {
      lappend rows [list [arrival $input $corner] [get_full_name [$input instance]] [group_line $input $values $corner]]
    }
    foreach row [lsort -real -index 0 [lsort -dictionary -index 1 $rows]] {
      lappend lines [lindex $row 2]
    }
  }

  # SRAM clock pins, which are no sinks of the skew
  set macro_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        && $clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
      lappend macro_pins $pin
    }
  }
  if {[llength $macro_pins]} {
    lappend lines "" [format "  %-56s %-16s %7s %7s %6s" "SRAM clock pin" "" "x (um)" "y (um)" arrival]
    set rows {}
    foreach pin $macro_pins {
      lappend rows [format "  %-56s %-16s %7.1f %7.1f %6s" [get_full_name $pin] "" {*}[place $pin] [ns [arrival $pin $corner]]]
    }
    lappend lines {*}[lsort -dictionary $rows]
  }

  # Extreme sinks, the shared part of their paths once
  set shared 0
  while {$shared < min([llength $early_path], [llength $late_path])
         && [lindex $early_path $shared 1] eq [lindex $late_path $shared 1]} {
    incr shared
  }
  lappend lines "" [format "  %-56s %-16s %7s %7s %6s %6s %6s %6s" "path from the root" cell "x (um)" "y (um)" dist wire in out]
  lappend lines {*}[path_lines [lrange $early_path 0 [expr {$shared - 1}]] "" "" $corner {}]
  set last [lindex $early_path [expr {$shared - 1}] 1]
  set previous [list {*}[place $last] [arrival $last $corner]]
  foreach label {earliest latest} path [list $early_path $late_path] sink [list $early $late] time [list $early_time $late_time] {
    lappend lines "  $label sink"
    lappend lines {*}[path_lines [lrange $path $shared end] $sink $time $corner $previous]
  }
  return $lines
}

# A cell with its clock input's arrival and the span of its sinks
proc group_line {input values corner} {
  set cell [$input instance]
  format "  %-56s %-16s %7.1f %7.1f %6s %6d %s" [get_full_name $cell] [get_property $cell ref_name] {*}[place $input] \
    [ns [arrival $input $corner]] [llength $values] [join [span $values] -]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Latency is taken at every register clock pin, midway between the early and
# late arrival, as sign-off counts it. SRAM clock pins and clock gates are no
# sinks.
set table [list [format "%-6s %-11s %-6s %6s %9s %9s %9s %9s" mode clock corner sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]]
set trees {}
foreach mode {func shift} {
  read_sdc constraints/tbf_$mode.sdc
  foreach clock {clk_core clk_fabric} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend times [dict get $corners $corner]
        }
      }
      if {![llength $times]} {
        error "$mode $clock $corner: no clock pin reached"
      }
      set low  [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
      set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
      set mean [sta::time_sta_ui [dict get $means $corner]]
      lappend table [format "%-6s %-11s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $mode $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    if {$mode eq "func"} {
      lappend trees "" {*}[tree_report $clock $pins slow]
    }
  }
}

# Line by line, because one long puts repeats text at a 4 kB boundary
puts "Clock arrivals of [file tail $::env(CHECK_ODB)] on [file tail $stem].slow.spef and [file tail $stem].fast.spef"
puts ""
foreach line $table {
  puts $line
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
puts ""
puts "Trees in the func mode at the slow corner (ns; dist in um from the cell before)"
foreach line $trees {
  puts $line
}
