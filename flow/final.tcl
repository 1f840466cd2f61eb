# ============================================================================
# final.tcl: final database, DEF, netlist and timing summary
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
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
