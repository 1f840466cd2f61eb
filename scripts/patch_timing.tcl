# ============================================================================
# patch_timing.tcl: slack of the feed path into the beat register
# ============================================================================
# Setup at the slow corner and hold at the fast corner, each on its SPEF,
# for the bit 0 registers that the patch drives and for the whole register.

source flow/settings.tcl
source flow/stage.tcl
set ::clock_tree_built 1
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
read_spef -corner slow $::env(CHECK_PARASITICS).slow.spef
read_spef -corner fast $::env(CHECK_PARASITICS).fast.spef
read_constraints

set block [ord::get_db_block]
proc worst {pins delay corner} {
  set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count [llength $pins] -endpoint_path_count 1]
  set slack ""
  set endpoint ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} {
    error "patch_timing: no $delay path to the beat register"
  }
  return [list $slack $endpoint]
}

set patched {}
set all {}
for {set bit 0} {$bit < 112} {incr bit} {
  set inst [$block findInst "u_feed_path/beat_data\\\[$bit\\\]\$_DFFE_PN0P_"]
  if {$inst eq "NULL"} {
    error "patch_timing: no register beat_data\[$bit\]"
  }
  set pin [get_pins [list [string map {\\ {}} [$inst getName]]/D]]
  lappend all $pin
  if {$bit % 14 == 0} {
    lappend patched $pin
  }
}

puts "Feed path stage 7 into the beat register, $::env(CHECK_ODB)"
foreach {label pins} [list "bit 0 of the 8 fields" $patched "all 112 bits" $all] {
  lassign [worst $pins max slow] setup setup_end
  lassign [worst $pins min fast] hold hold_end
  puts [format "  %-22s setup %+.3f ns (%s)  hold %+.3f ns (%s)" $label $setup $setup_end $hold $hold_end]
}
