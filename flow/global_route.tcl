# ============================================================================
# global_route.tcl: global routing, antenna repair and timing repair
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
set ::clock_tree_built 1
open_stage {slow fast}
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports

source flow/diodes.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Metal2 carries most pin access and Metal3 the west-edge pins, so both keep
# more spare capacity than the layers above
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/5_1_congestion.rpt

# ----------------------------------------------------------------------------
# Timing repair on routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "Corner $corner before repair"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}

# Slew and capacitance keep a margin for the antenna diodes and the
# extracted wires to come. Routed run H missed the slew limit on long SRAM
# data and clock-gate enable nets, which no stage repaired after placement.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Antenna diodes at the SRAM pins, after the timing repair, so that the
# repair works on the netlist without them. Added before the repair (run
# Z1), they changed its course: it hung 30 buffers in a row in front of one
# load of a feed-path net, and that path, which had 2.7 ns of slack, became
# the worst at +0.079 ns.
diode_place
diode_report_displacement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_tns -digits 3
report_design_area

save_stage
