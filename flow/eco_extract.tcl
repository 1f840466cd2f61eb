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

  # Pins within the margin of their slew or capacitance limit on the fresh
  # extraction, since the nets that the ECO routed again carry other wires
  # than its estimate. Each list is sorted by slack and must run on to a slack
  # beyond 10% of the largest limit in it, so that no such pin is left out.
  # The margin, electrical_margin, is the ECO's (settings.tcl).
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4
  set text [sta::redirect_string_end]
  set section ""
  set checks {}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> section]} {
      dict set checks $section {largest 0 last 0 near {}}
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
      if {$section eq ""} {
        error "slew and capacitance checks: '$line' outside a section"
      }
      set check [dict get $checks $section]
      dict set check largest [expr {max([dict get $check largest], $limit)}]
      dict set check last $slack
      if {$value > $limit * (1.0 - $electrical_margin)} {
        dict lappend check near [list $pin $limit $value [expr {$value / $limit}]]
      }
      dict set checks $section $check
    }
  }
  lappend lines "" "Pins within [expr {round($electrical_margin * 100)}]% of their limit on the fresh extraction"
  foreach section {slew capacitance} {
    if {![dict exists $checks $section]} {
      error "slew and capacitance checks: no $section section"
    }
    set check [dict get $checks $section]
    if {[dict get $check last] <= [dict get $check largest] * $electrical_margin} {
      error "slew and capacitance checks: the $section list ends short of the margin"
    }
    set near [lsort -real -decreasing -index 3 [dict get $check near]]
    lappend lines [format "%-12s %d" $section [llength $near]]
    foreach entry [lrange $near 0 4] {
      lassign $entry pin limit value ratio
      lappend lines [format "  %-56s %8.4f of %8.4f  %5.1f%%" $pin $value $limit [expr {100.0 * $ratio}]]
    }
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
