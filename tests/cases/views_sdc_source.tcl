# ============================================================================
# views_sdc_source.tcl: hand-off views, shift SDC sourcing a file
# ============================================================================

lassign $argv source target
set helper /opt/signoff/sdc.tcl

file delete -force $target
file mkdir $target

# Every other view is linked, not copied
foreach path [glob -directory $source -types f *] {
  set name [file tail $path]
  if {$name ne "tbf_shift.sdc"} {
    file link -symbolic [file join $target $name] [file normalize $path]
  }
}

# The source command goes after the header, where a hand-written SDC has it
set input  [open [file join $source tbf_shift.sdc]]
set output [open [file join $target tbf_shift.sdc] w]
set added 0
foreach line [split [read $input] \n] {
  if {!$added && ![string match #* $line]} {
    puts $output "source $helper"
    incr added
  }
  puts $output $line
}
close $input
close $output

if {!$added} {
  puts "[file join $source tbf_shift.sdc] holds only comments"
  exit 1
}
puts "[file join $target tbf_shift.sdc] sources $helper"
