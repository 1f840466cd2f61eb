# ============================================================================
# eco_extract.tcl: corner parasitics and slack of a routed database
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
source flow/extract.tcl
set ::clock_tree_built 1
open_stage {slow fast}
set stem $::env(STAGE_OUTPUT)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# This session writes no database, because extraction drops the router's
# patches.
extract_corners $stem

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_tns -digits 3
report_checks -path_delay max -corner slow -fields {cap slew fanout} -digits 3

set slack {}
foreach corner {slow fast} {
  foreach check {max min} {
    dict set slack "$corner $check" [format %.4f [worst_slack -$check -corner $corner]]
  }
}
set file [open $stem.slack w]
dict for {key value} $slack {
  puts $file "$key $value"
}
close $file

# ----------------------------------------------------------------------------
# Comparison with the ECO's estimate
# ----------------------------------------------------------------------------
# The ECO keeps every wire that it did not change, so its estimate should
# hold on the routed result. A difference beyond the tolerance is marked in
# the report, and sign-off judges the slack itself.
if {[info exists ::env(ECO_ESTIMATE)]} {
  set slack_tolerance 0.005

  set file [open $::env(ECO_ESTIMATE)]
  set estimate {}
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(slow|fast) (max|min) (-?[0-9.]+)$} $line -> corner check value]} {
      error "$::env(ECO_ESTIMATE): unreadable line '$line'"
    }
    dict set estimate "$corner $check" $value
  }
  close $file

  set report [open $::env(ECO_REPORT) a]
  set lines [list "" "Worst slack, ECO estimate against a fresh extraction (ns)" \
    [format "%-6s %-6s %10s %10s %10s" corner check estimate extracted difference]]
  set misses 0
  dict for {key value} $slack {
    if {![dict exists $estimate $key]} {
      error "$::env(ECO_ESTIMATE): no estimate for $key"
    }
    set difference [expr {$value - [dict get $estimate $key]}]
    set verdict ok
    if {abs($difference) > $slack_tolerance} {
      set verdict "over $slack_tolerance"
      incr misses
    }
    lappend lines [format "%-6s %-6s %10.4f %10.4f %+10.4f  %s" {*}$key [dict get $estimate $key] $value $difference $verdict]
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  if {$misses} {
    puts "ECO slack estimate off by more than $slack_tolerance ns in $misses of 4 checks"
  }
}
