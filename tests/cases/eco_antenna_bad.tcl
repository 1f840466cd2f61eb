# ============================================================================
# eco_antenna_bad.tcl: parser of the patch's antenna repair on bad reports
# ============================================================================
# Usage: openroad -no_init -exit tests/cases/eco_antenna_bad.tcl
# The repair reads check_antennas's report. A report in the expected form
# must give its violations with their ratios; a violation that names no net
# or pin, or that stands on a line of another form, must stop the repair.
set ::eco_antenna_procedures_only 1
source flow/eco_antenna.tcl
set work build/flow/tests/eco_antenna_bad
file mkdir $work

proc write_report {name text} {
  set file [open $::work/$name.rpt w]
  puts -nonewline $file $text
  close $file
  return $::work/$name.rpt
}

set good {Net: table_bus_rdata\[10\]
  Pin:   u_regs/_2108_/A2 (sg13g2_o21ai_1)
    Layer: Metal3
      Partial area ratio:   26.02
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:   27.75
      Required ratio:  200.00 (Cumulative area) 

    Layer: Metal4
      Partial area ratio:  209.51
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:  237.26
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

Net: eco_f0_c9i
  Pin:   spare_x0550_y1511_nand2_0/B (sg13g2_nand2_1)
    Layer: Metal4
      Cumulative area ratio:  204.73
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
      Cumulative side area ratio:  923.47
      Required ratio:    0.00 (Cumulative side area) 
}
set expected [list [list {table_bus_rdata[10]} u_regs/_2108_ A2 237.26] \
                [list eco_f0_c9i spare_x0550_y1511_nand2_0 B 204.73]]

set failures 0
set got [eco_antenna_violations [write_report good $good]]
if {$got eq $expected} {
  puts "PASS  good report: $got"
} else {
  puts "FAIL  good report gave '$got', expected '$expected'"
  incr failures
}

set got [eco_antenna_violations [write_report clean "Net: a\n  Pin:   b/A (sg13g2_inv_1)\n      Cumulative area ratio:   12.00\n      Required ratio:  200.00 (Cumulative area) \n"]]
if {$got eq {}} {
  puts "PASS  report without a violation gives none"
} else {
  puts "FAIL  report without a violation gave '$got'"
  incr failures
}

# Bad reports: each must stop the repair with an error
set bad [dict create \
  no_pin   "Net: a\n      Cumulative area ratio:  250.00\n      Required ratio:  200.00 (Cumulative area) (VIOLATED)\n" \
  no_ratio "Net: a\n  Pin:   b/A (sg13g2_inv_1)\n      Required ratio:  200.00 (Cumulative area) (VIOLATED)\n" \
  other    "Net: a\n  Pin:   b/A (sg13g2_inv_1)\n    Layer: Metal4 (VIOLATED)\n"]
dict for {name text} $bad {
  if {[catch {eco_antenna_violations [write_report $name $text]} message]} {
    puts "PASS  bad report $name stops the repair: $message"
  } else {
    puts "FAIL  bad report $name was read without an error"
    incr failures
  }
}

if {$failures} {
  puts "eco_antenna_bad: $failures FAILED"
  exit 1
}
puts "eco_antenna_bad: all cases as expected"
