# ============================================================================
# views.tcl: hand-off views of one kind or corner
# ============================================================================

# settings.tcl fixes the flow's thread count, while the views keep the count
# given on the command line
set view_threads [thread_count]
source flow/settings.tcl
source flow/stage.tcl
set_thread_count $view_threads

set view   $::env(VIEW)
set output $::env(VIEW_OUTPUT)
file mkdir [file dirname $output]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer up to the supply pins (Metal1 to TopMetal1) is obstructed over
# the whole outline, so the chip routes across the block on TopMetal2 only.
# Without the added obstructions, which are not saved, the abstract stops at
# the outermost shape and leaves the south and east margins open.
if {$view eq "lef"} {
  read_db $::env(VIEW_INPUT)
  set block [ord::get_db_block]

  set top_level 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }

  set die [$block getDieArea]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Fill cells carry no logic and are left to the GDS
if {$view eq "netlist"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $::env(VIEW_INPUT)
  write_verilog -remove_cells $fill_cells $output
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# Only this corner's libraries are loaded. With both corners in one session
# the fast model takes the slow clock-to-output times.
set library_names {
  slow tbf_slow_1p08V_125C
  fast tbf_fast_1p32V_m40C
}
if {![dict exists $library_names $view]} {
  error "VIEW must be lef, netlist, slow or fast, not '$view'"
}
foreach lib [set ${view}_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_INPUT)

# The model would count the driving cell of the clock port into every arc,
# so the functional constraints are read from a copy without drivers
set work [file join [file dirname $output] work]
file mkdir $work
set sdc_copy [file join $work tbf_func_$view.sdc]
set original [open constraints/tbf_func.sdc]
set kept {}
set removed 0
foreach line [split [read $original] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr removed
  } else {
    lappend kept $line
  }
}
close $original
if {$removed == 0} {
  error "constraints/tbf_func.sdc has no set_driving_cell line to leave out"
}
set copy [open $sdc_copy w]
puts -nonewline $copy [join $kept \n]
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy

# Extracted parasitics of the corner, or the scaled estimate for trials on
# an earlier stage
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  scale_wire_rc "" $wire_rc_scale($view)
  estimate_parasitics -placement
}

# Session timing, to compare with the final stage
report_checks -path_delay max -format end -group_path_count 1 -digits 3
report_checks -path_delay min -format end -group_path_count 1 -digits 3
write_timing_model -library_name [dict get $library_names $view] -cell_name tbf $output

# ----------------------------------------------------------------------------
# Supply pins of the model
# ----------------------------------------------------------------------------
# The model lists the supply ports as plain inputs. They are rewritten as
# supply pins at the corner's voltage, which the chip's tools expect.
set file [open $output]
set model [read $file]
close $file
regexp {\n\s*nom_voltage\s*:\s*([-0-9.]+)} $model -> voltage

set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER   { set type primary_power;  set level $voltage }
    GROUND  { set type primary_ground; set level 0.0 }
    default { continue }
  }
  append voltage_maps "  voltage_map ($name, $level);\n"
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {[regsub -all "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $model $pg_pin model] != 1} {
    error "supply port $name not found once in $output"
  }
}
regsub {\n(\s*nom_voltage[^\n]*\n)} $model "\n\\1$voltage_maps" model

set file [open $output w]
puts -nonewline $file $model
close $file
