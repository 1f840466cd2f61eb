# ============================================================================
# settings.tcl: physical flow settings of tbf
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Fixed, so that placement repeats from run to run
set threads 8
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set start_utilization 0.53
set aspect_ratio      1.6

# Outline frozen at RTL freeze (commit 503daf6): the core that the first
# synthesis of the frozen RTL gave at 53% starting utilization and 1.6:1
set core_width  1135.20
set core_height 1818.18
set site_width        0.48
set row_height        3.78
set core_margin_x     [expr {21 * $site_width}]
set core_margin_y     [expr {3 * $row_height}]

# Track pitches in x and y on every signal layer, on the cells' own grid
set track_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Top-level supply tracks as in the platform
set supply_tracks {
  TopMetal1 1.46 2.28 1.46 2.28
  TopMetal2 2.0  4.0  2.0  4.0
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each row: instance pattern (RTL path, the generate block of the wrapper
# left open), master, column and orientation. A column is filled from the
# north edge down in the order given.
set macro_plan {
  {{gen_lane\[0\].u_lane/u_weight_ram/*u_macro} RM_IHPSG13_1P_256x32_c2_bm_bist west R90}
  {{gen_lane\[1\].u_lane/u_weight_ram/*u_macro} RM_IHPSG13_1P_256x32_c2_bm_bist west R90}
  {{gen_lane\[2\].u_lane/u_weight_ram/*u_macro} RM_IHPSG13_1P_256x32_c2_bm_bist west R90}
  {u_feed_path/u_table_ram/*u_macro             RM_IHPSG13_1P_512x64_c2_bm_bist east R270}
  {u_power_monitor/u_power_ram/*u_macro         RM_IHPSG13_2P_256x32_c2_bm_bist east R270}
}
set macro_gap   40.0
set pin_keepout 10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set north_pin_layer Metal4
set west_pin_layer  Metal3
set pin_length      1.0
set pin_margin      10.0

# West half of the north edge, listed from the west end
set beam_pins {}
for {set bit 0} {$bit < 96} {incr bit} {
  lappend beam_pins "s_axis_beam_tdata\[$bit\]"
}
lappend beam_pins s_axis_beam_tvalid s_axis_beam_tlast s_axis_beam_tready

# East half of the north edge, listed from the east end
set feed_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend feed_pins "m_axis_feed_tdata\[$bit\]"
}
lappend feed_pins m_axis_feed_tvalid m_axis_feed_tlast m_axis_feed_tready

# West edge, listed from the south end: bus and fabric clock beside the bus
# interface in the south-west corner, then the core clock, resets and scan
set west_pins {}
foreach {name width} {
  ahb_hsel 1 ahb_htrans 2 ahb_hwrite 1 ahb_hsize 3 ahb_haddr 16 ahb_hwdata 32
  ahb_hready 1 ahb_hreadyout 1 ahb_hresp 1 ahb_hrdata 32
} {
  if {$width == 1} {
    lappend west_pins $name
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend west_pins "$name\[$bit\]"
    }
  }
}
lappend west_pins rst_fabric_n clk_fabric clk_core rst_core_n test_mode scan_en
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.44
set metal5_width      2.2
set metal5_pitch      37.8
set topmetal1_width   2.2
set topmetal1_spacing 1.64
set topmetal1_pitch   75.6
set macro_halo        2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.65

# Metal1 carries the rails and cell pins, so routing starts on Metal2
set signal_layers {Metal2 Metal5}
set clock_layers  {Metal2 Metal5}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters stand on a staggered lattice of spare_pitch, whose points lie at
# most half a pitch (Manhattan) from any place in the core. Over the lanes,
# the accumulator file and the feed path a cluster holds two logic groups.
set spare_prefix       spare
set spare_pitch        240.0
set spare_logic_radius 150.0
set spare_flop_radius  250.0
set spare_margin       15.0
set spare_weighted_units {gen_lane u_acc_file u_feed_path}
set spare_weighted_share 0.5

# Kind, master and count of one logic group
set spare_logic_group {
  inv   sg13g2_inv_2   2
  nand2 sg13g2_nand2_1 2
  nor2  sg13g2_nor2_1  2
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2  sg13g2_mux2_1  1
  xor2  sg13g2_xor2_1  1
  buf   sg13g2_buf_8   1
}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_clocks      {clk_core clk_fabric}

# Every spare input is tied low, at most spare_tie_fanout inputs to a tie cell
set spare_tie_master  sg13g2_tielo
set spare_tie_pin     L_LO
set spare_tie_fanout  8

# Cells that are neither logic nor flip-flops for the coverage figures
set spare_ignored_masters {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_tielo sg13g2_tiehi}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too
set clock_root_cell    sg13g2_buf_16
set clock_buffer_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance  100
set clock_root_tolerance   30.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The margins cover the gap between the flow's wire estimate and the
# extracted parasitics of each corner
set setup_margin 0.15
set hold_margin  0.08

# The ECO sizes or buffers the driver of every pin within this fraction of
# its slew or capacitance limit on the extracted parasitics, and its check
# lists such pins on a fresh extraction of the result
set electrical_margin 0.10

# Sign-off's extraction corners lie about 11% from nominal RC
set wire_rc_scale(slow) 1.11
set wire_rc_scale(fast) 0.89

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_iterations  64
set slew_margin       20
set cap_margin        20
set antenna_iterations 5
# OpenROAD's antenna check does not count an SRAM's own wire between its pin
# and the gate, up to 41.2% of the limit (ANTENNAMAXAREACAR 82.4 against
# 200), so the repair is asked for a margin of 45%. In run Z3 it gave the
# same layout as 30% (run Z2), and a tie net that the check put at 195.5
# on Metal2 was not repaired.
set antenna_margin     45
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
