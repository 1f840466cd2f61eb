# ============================================================================
# clock_report.tcl: clock skew and insertion delay by mode
# ============================================================================

source flow/settings.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Latency is taken at every register and SRAM clock pin, midway between the
# early and late arrival, as the port budgets count it
set ::clock_tree_built 1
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
