# ============================================================================
# views_lef_antenna_removed.tcl: hand-off views, one pin without antenna area
# ============================================================================

lassign $argv source target
set bare m_axis_feed_tvalid

file delete -force $target
file mkdir $target

# Every other view is linked, not copied
foreach path [glob -directory $source -types f *] {
  set name [file tail $path]
  if {$name ne "tbf.lef"} {
    file link -symbolic [file join $target $name] [file normalize $path]
  }
}

# The abstract without the antenna statements of that pin
set input  [open [file join $source tbf.lef]]
set output [open [file join $target tbf.lef] w]
set pin ""
set removed 0
foreach line [split [read $input] \n] {
  set words [string trim $line]
  regexp {^PIN\s+(\S+)$} $words -> pin
  if {$pin eq $bare && [string match ANTENNA* $words]} {
    incr removed
    continue
  }
  puts $output $line
}
close $input
close $output

if {$removed == 0} {
  puts "pin $bare has no antenna statement in [file join $source tbf.lef]"
  exit 1
}
puts "[file join $target tbf.lef] lacks the antenna area of $bare"
