# ============================================================================
# eco_common.tcl: lookups shared by the patch stages
# ============================================================================

# Netlist names escape brackets in the database
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# Names one a line, blank lines left out
proc read_names {path} {
  set file [open $path]
  set names [lsearch -all -inline -not [split [string trim [read $file]] \n] ""]
  close $file
  return $names
}
