# ============================================================================
# cts.tcl: clock trees, post-tree timing repair and legalization
# ============================================================================

source flow/settings.tcl
source flow/stage.tcl
open_stage {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Both clocks enter on the west edge. The core clock's root buffer stands at
# its pin and a buffered trunk runs to the tree's top at the sink centre.
# The fabric clock's sinks lie in the south-west corner, so its tree stays
# local. SRAM clock pins are sinks of the core tree.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_root_cell \
  -buf_list $clock_buffer_cells \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Core clock root at its pin
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set port   [$block findBTerm clk_core]
set pin_y  [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
set port_net [$port getNet]
set loads [$port_net getITerms]

# The tree builder gives the SRAM and clock gate sinks their own tree beside
# the register tree, each with a buffer at the pin's net. One root buffer
# then drives both, so that the pin sees a single load.
if {[llength $loads] == 1} {
  set root [[lindex $loads 0] getInst]
} else {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_cell] clk_core_root_buffer]
  set root_net [odb::dbNet_create $block clk_core_root]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  $root setLocation {*}[[[lindex $loads 0] getInst] getLocation]
}
puts "clk_core root buffer [$root getName] ([[$root getMaster] getName]) drives [llength $loads] tree roots"

# Snap onto the row at the pin, against the core's west edge
set row_dbu [ord::microns_to_dbu $row_height]
set row_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_dbu) * $row_dbu}]
lassign [$root getLocation] root_x root_y
set offset [ord::dbu_to_microns [expr {abs($root_x - [$core xMin]) + abs($root_y - $row_y)}]]
puts [format "clk_core root buffer %s was %.1f um from its pin" [$root getName] $offset]
if {$offset > $clock_root_tolerance} {
  $root setLocation [$core xMin] $row_y
}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $row_y} {
    $root setOrient [$row getOrient]
  }
}
$root setPlacementStatus FIRM
repair_clock_nets

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints

# Scan enable is left free during repair, so that shift paths get hold
# repair together with the functional ones
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
save_stage

estimate_parasitics -placement

foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
}
report_tns -digits 3
report_design_area
report_clock_skew
