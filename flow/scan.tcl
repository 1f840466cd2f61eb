# ============================================================================
# scan.tcl: scan flip-flop replacement
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
open_stage

# Replacement must come before the power grid, on which it fails with this
# kit. Chains are stitched after placement.
set_dont_use $dont_use_cells
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "Scan flip-flops: $scan, plain flip-flops left: $plain"
if {$plain > 0} {
  error "$plain flip-flops have no scan replacement"
}

save_stage
