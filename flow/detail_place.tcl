# ============================================================================
# detail_place.tcl: legalization and placement checks
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
open_stage

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage
write_def [file rootname $::env(STAGE_OUTPUT)].def
