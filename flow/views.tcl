# ============================================================================
# views.tcl: hand-off views of one kind, mode or corner
# ============================================================================

# settings.tcl fixes the flow's thread count, while the views keep the count
# given on the command line
set view_threads [thread_count]
source flow/settings.tcl
set_thread_count $view_threads

set view   $::env(VIEW)
set output $::env(VIEW_OUTPUT)
file mkdir [file dirname $output]

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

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

  # Antenna areas of the cell pins
  # OpenDB keeps these, but returns them to Tcl only through C++ output
  # arguments, so the LEFs that the floorplan read are parsed again. The
  # values of one pin on several layers are cumulative, so the largest holds.
  set lef_files [list $cell_lef]
  foreach master $sram_masters {
    lappend lef_files $sram_dir/lef/$master.lef
  }
  set cell_areas {}
  foreach path $lef_files {
    set macro ""
    set pin ""
    foreach line [split [read_text $path] \n] {
      set words [string trim $line " \t;"]
      if {[regexp {^MACRO\s+(\S+)$} $words -> macro]} {
        set pin ""
      } elseif {[regexp {^PIN\s+(\S+)$} $words -> pin]} {
        continue
      } elseif {$pin ne "" && [regexp {^ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $words -> kind area]} {
        if {![dict exists $cell_areas $macro/$pin]} {
          dict set cell_areas $macro/$pin {GATE 0.0 DIFF 0.0}
        }
        set known [dict get $cell_areas $macro/$pin $kind]
        dict set cell_areas $macro/$pin $kind [expr {max($known, $area)}]
      }
    }
  }

  # Gate and diffusion area that each signal port's net reaches
  set port_areas {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $cell_areas $key]} {
          error "[$bterm getName] reaches $key, whose LEF has no antenna area"
        }
        set gate [expr {$gate + [dict get $cell_areas $key GATE]}]
        set diff [expr {$diff + [dict get $cell_areas $key DIFF]}]
      }
    }
    set lines {}
    if {[$bterm getIoType] in {INPUT INOUT} || $gate > 0} {
      lappend lines [format "ANTENNAGATEAREA %.5f ;" $gate]
    }
    if {[$bterm getIoType] in {OUTPUT INOUT} || $diff > 0} {
      lappend lines [format "ANTENNADIFFAREA %.5f ;" $diff]
    }
    dict set port_areas [$bterm getName] $lines
  }

  # Areas written after each signal pin's USE statement
  set written {}
  set pin ""
  set abstract {}
  foreach line [split [read_text $output] \n] {
    lappend abstract $line
    set words [string trim $line]
    if {[regexp {^PIN\s+(\S+)$} $words -> pin]} {
      continue
    }
    if {$words eq "USE SIGNAL ;" && [dict exists $port_areas $pin]} {
      regexp {^\s*} $line indent
      foreach area [dict get $port_areas $pin] {
        lappend abstract "$indent$area"
      }
      dict incr written $pin
    }
  }
  foreach name [dict keys $port_areas] {
    if {![dict exists $written $name] || [dict get $written $name] != 1} {
      error "pin $name: antenna areas not written exactly once"
    }
  }
  write_text $output [join $abstract \n]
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
# Constraints of one mode
# ----------------------------------------------------------------------------
# The project's SDC measures its port budgets from the clock tree of this
# database. OpenSTA writes them back as plain numbers and reference pins, so
# the hand-off copy sources no file. Both corners are loaded, because each
# reference pin is the register nearest the mean clock arrival at both.
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(VIEW_INPUT)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEW_SPEF).$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/tbf_$mode.sdc

  set written $output.written
  write_sdc -no_timestamp $written
  set rule [string repeat = 76]
  set header [join [list \
    "# $rule" \
    "# [file tail $output]: tbf constraints of mode $mode, values resolved" \
    "# $rule" \
    [format "# %-10s %s" Run      $::env(VIEW_RUN_NAME)] \
    [format "# %-10s %s" Commit   $::env(VIEW_COMMIT)] \
    [format "# %-10s %s" Database [file normalize $::env(VIEW_INPUT)]] \
    [format "# %-10s %s" Source   constraints/tbf_$mode.sdc] \
    ""] \n]
  write_text $output "$header\n[read_text $written]"
  file delete $written
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one mode and corner
# ----------------------------------------------------------------------------
# Only this corner's libraries are loaded. With both corners in one session
# the fast model takes the slow clock-to-output times.
if {$view ne "liberty"} {
  error "VIEW must be lef, netlist, sdc or liberty, not '$view'"
}
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set library_suffixes {
  slow 1p08V_125C
  fast 1p32V_m40C
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_INPUT)
read_spef $::env(VIEW_SPEF).$corner.spef

# The model would count the driving cell of the clock port into every arc,
# so the hand-off constraints are read from a copy without drivers
set kept {}
set removed 0
foreach line [split [string map [list "\\\n" " "] [read_text $::env(VIEW_SDC)]] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr removed
  } else {
    lappend kept $line
  }
}
if {$removed == 0} {
  error "$::env(VIEW_SDC) has no set_driving_cell line to leave out"
}
set sdc_copy [file join [file dirname $output] work tbf_${mode}_$corner.sdc]
file mkdir [file dirname $sdc_copy]
write_text $sdc_copy [join $kept \n]
read_sdc $sdc_copy

# Session timing, to compare with the final stage
report_checks -path_delay max -format end -group_path_count 1 -digits 3
report_checks -path_delay min -format end -group_path_count 1 -digits 3
set library tbf_${mode}_${corner}_[dict get $library_suffixes $corner]
write_timing_model -library_name $library -cell_name tbf $output

# ----------------------------------------------------------------------------
# Supply pins of the model
# ----------------------------------------------------------------------------
# The model lists the supply ports as plain inputs. They are rewritten as
# supply pins at the corner's voltage, which the chip's tools expect.
set model [read_text $output]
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
write_text $output $model
