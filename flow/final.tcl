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
# Written for each corner with the sign-off corner's scale, and read back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -res_factor $wire_rc_scale(slow) -cc_factor $wire_rc_scale(slow) -gndc_factor $wire_rc_scale(slow)
write_spef $stem.slow.spef
set fast_factor [expr {$wire_rc_scale(fast) / $wire_rc_scale(slow)}]
adjust_rc -res_factor $fast_factor -cc_factor $fast_factor -gndc_factor $fast_factor
write_spef $stem.fast.spef
read_spef -corner slow $stem.slow.spef
read_spef -corner fast $stem.fast.spef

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
