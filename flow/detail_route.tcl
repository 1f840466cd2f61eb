# ============================================================================
# detail_route.tcl: fill cells and detailed routing
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
set ::clock_tree_built 1
open_stage {slow fast}
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break Metal1 spacing. Fill placed
# before detailed routing is routed around.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_thread_count $threads
# Layers follow the global routing guides (Metal2 to Metal5, Metal1 for pin
# access)
detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

check_antennas -report_file $report_dir/5_2_antenna.rpt
global_connect

save_stage
