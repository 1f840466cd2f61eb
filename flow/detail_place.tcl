# ============================================================================
# detail_place.tcl: legalization and placement checks
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
open_stage

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Scan enable is held constant in both modes, and the repair skips its net
# unless it is freed. Inside the stage that stitched the chains the repair
# also missed it, so its fanout tree is built here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage
write_def [file rootname $::env(STAGE_OUTPUT)].def
