# ============================================================================
# final.tcl: final database, DEF, netlist and timing summary
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
source flow/extract.tcl
set ::clock_tree_built 1
open_stage {slow fast}
set stem [file rootname $::env(STAGE_OUTPUT)]

# The DEF and the database are written before extraction, which drops the
# router's patches
save_stage
write_def $stem.def
write_verilog $stem.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
extract_corners $stem

foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_tns -digits 3
report_design_area

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set report [file dirname $::env(STAGE_OUTPUT)]/reports/6_final_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
