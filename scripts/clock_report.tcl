# ============================================================================
# clock_report.tcl: clock skew and insertion delay by mode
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
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Latency is taken at every register clock pin, midway between the early and
# late arrival, as sign-off counts it. SRAM clock pins and clock gates are no
# sinks.
puts [format "%-6s %-11s %-6s %6s %9s %9s %9s %9s" mode clock corner sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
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
      puts [format "%-6s %-11s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $mode $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Timer's skew on setup and hold paths
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 3
  report_clock_skew -hold -corner $corner -digits 3
}
