# ============================================================================
# views_lef_pin_removed.tcl: hand-off views with one LEF pin dropped
# ============================================================================

lassign $argv source target
set dropped {s_axis_beam_tdata[0]}

file delete -force $target
file mkdir $target

# Every other view is linked, not copied
foreach path [glob -directory $source -types f *] {
  set name [file tail $path]
  if {$name ne "tbf.lef"} {
    file link -symbolic [file join $target $name] [file normalize $path]
  }
}

# The abstract without the pin's block
set input  [open [file join $source tbf.lef]]
set output [open [file join $target tbf.lef] w]
set skipping 0
set removed 0
foreach line [split [read $input] \n] {
  set words [string trim $line]
  if {$words eq "PIN $dropped"} {
    set skipping 1
    incr removed
  }
  if {!$skipping} {
    puts $output $line
  }
  if {$words eq "END $dropped"} {
    set skipping 0
  }
}
close $input
close $output

if {$removed != 1} {
  puts "pin $dropped found $removed times in [file join $source tbf.lef]"
  exit 1
}
puts "[file join $target tbf.lef] lacks pin $dropped"
