# ============================================================================
# tbf_func.sdc: functional mode constraints of tbf
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period   8.333
set fabric_period 20.0

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift disabled
set_case_analysis 0 [get_ports scan_en]
# Functional mode: resets not bypassed
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_max_fanout 8 [current_design]

set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# ----------------------------------------------------------------------------
# clk_core: beam input stream
# ----------------------------------------------------------------------------
set beam_inputs  [get_ports {s_axis_beam_tdata[*] s_axis_beam_tvalid s_axis_beam_tlast}]
set beam_outputs [get_ports s_axis_beam_tready]

set_input_delay  {*}$core_outside -max 3.75 $beam_inputs
set_input_delay  {*}$core_outside -min 0.0  $beam_inputs
set_output_delay {*}$core_outside -max 3.75 $beam_outputs
set_output_delay {*}$core_outside -min 0.0  $beam_outputs

# ----------------------------------------------------------------------------
# clk_core: feed output stream
# ----------------------------------------------------------------------------
set feed_outputs [get_ports {m_axis_feed_tdata[*] m_axis_feed_tvalid m_axis_feed_tlast}]
set feed_inputs  [get_ports m_axis_feed_tready]

set_input_delay  {*}$core_outside -max 4.2 $feed_inputs
set_input_delay  {*}$core_outside -min 0.0 $feed_inputs
set_output_delay {*}$core_outside -max 4.2 $feed_outputs
set_output_delay {*}$core_outside -min 0.0 $feed_outputs

# ----------------------------------------------------------------------------
# clk_core: reset and scan
# ----------------------------------------------------------------------------
set core_other   [expr {0.4 * $core_period}]
set core_inputs  [get_ports {rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max $core_other $core_inputs
set_input_delay  {*}$core_outside -min 0.0         $core_inputs
set_output_delay {*}$core_outside -max $core_other $core_outputs
set_output_delay {*}$core_outside -min 0.0         $core_outputs

# ----------------------------------------------------------------------------
# clk_fabric: AHB-Lite
# ----------------------------------------------------------------------------
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# ----------------------------------------------------------------------------
# clk_fabric: reset and scan
# ----------------------------------------------------------------------------
set fabric_other   [expr {0.4 * $fabric_period}]
set fabric_inputs  [get_ports {rst_fabric_n scan_in[7]}]
set fabric_outputs [get_ports scan_out[7]]

set_input_delay  {*}$fabric_outside -max $fabric_other $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.0           $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_other $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0           $fabric_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
set crossing_bound $core_period
set reset_bound    $fabric_period

# Core to fabric: the clocks are asynchronous and every crossing ends in a
# synchronizer or in a register that a synchronized level loads, so the path
# is bounded to one core period instead of timed against the fabric clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Core to fabric: asynchronous, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Fabric to core: the Gray write pointer and the read request pass
# synchronizers, and the queue words and read address are held while they
# settle. One core period keeps the pointer bits within a cycle of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Fabric to core: asynchronous, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Reset pins change at any time and reach only synchronizers in both domains
# (clear pins and first-stage data). Their paths, input delay included, are
# bounded to one fabric period, far inside the 100 ns minimum reset length.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# Reset pins: asynchronous, no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
