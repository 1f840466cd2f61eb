# ============================================================================
# area_report.tcl: synthesized area of tbf by unit and by kind of cell
# ============================================================================
# Runs in the flow's Yosys environment (make area-report) on the flow's
# canonical RTLIL, with the flow's synthesis steps, libraries and ABC script,
# and splits the area out as follows:
#   - every multiply-accumulate ($macc_v2) and adder, subtractor or
#     comparator ($alu) is wrapped into a module of its own before mapping,
#     named by its parameters, so that its mapped area and operand widths
#     can be read;
#   - in the accumulator file, the cells of the read multiplexers (cone of
#     read_i/read_q), the drain multiplexer (cone of drain_i/drain_q) and the
#     write select (cone of write_i/write_q less that of sum_i/sum_q) are
#     moved into submodules;
#   - register bits are counted by kind (plain, enable, synchronous reset)
#     before mapping, and four probe registers of 64 bits, mapped alone with
#     the same steps, give the area per bit of the enable and reset gates.
# Module boundaries stop ABC from optimizing across them, so the total of
# this run is not the flow's total; area_report.py states both.
#
# Writes $RESULTS_DIR/area_stat.json (stat -json -liberty), one
# area_probe_<kind>.json for each probe, and area_registers.txt (register
# bits by module and kind).

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Synthesis arguments as the flow's synth.tcl sets them
set synth_full_args [env_var_or_empty SYNTH_ARGS]
if { [env_var_exists_and_non_empty SYNTH_OPERATIONS_ARGS] } {
  set synth_full_args [concat $synth_full_args $::env(SYNTH_OPERATIONS_ARGS)]
} else {
  set synth_full_args [concat $synth_full_args \
    "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"]
}

# The flow's hierarchical branch (SYNTH_HIERARCHICAL = 1, keep size 0)
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)

# ----------------------------------------------------------------------------
# Register bits by kind, in the coarse netlist
# ----------------------------------------------------------------------------
set file [open $::env(RESULTS_DIR)/area_registers.txt w]
foreach type {$dff $adff $dffe $adffe $sdff $sdffe $sdffce $aldff $aldffe $dffsr $dffsre} {
  foreach path [split [string trim [tee -q -s result.string select -list t:$type]] "\n"] {
    if {$path eq ""} {
      continue
    }
    set index [string first "/" $path]
    set module [string range $path 0 [expr {$index - 1}]]
    set cell [string range $path [expr {$index + 1}] end]
    set width [rtlil::get_param -uint $module $cell WIDTH]
    puts $file "$module\t$type\t$width\t$cell"
  }
}
close $file

# ----------------------------------------------------------------------------
# Arithmetic operators, each in a module named by its parameters
# ----------------------------------------------------------------------------
wrapcell -setattr area_operator -name "op_macc_{NPRODUCTS}_{PRODUCT_NEGATED}_{NADDENDS}_{ADDEND_NEGATED}_{A_SIGNED}_{B_SIGNED}_{C_SIGNED}_{A_WIDTHS}_{B_WIDTHS}_{C_WIDTHS}_{Y_WIDTH}{%unused}" t:\$macc_v2
wrapcell -setattr area_operator -name "op_alu_{A_SIGNED}_{B_SIGNED}_{A_WIDTH}_{B_WIDTH}_{Y_WIDTH}{%unused}" t:\$alu
setattr -mod -set keep_hierarchy 1 A:area_operator

# ----------------------------------------------------------------------------
# Multiplexers of the accumulator file
# ----------------------------------------------------------------------------
set acc tbf_acc_file*
select -set read_cone  $acc/w:read_i  $acc/w:read_q  %cie*
select -set drain_cone $acc/w:drain_i $acc/w:drain_q %cie*
select -set sum_cone   $acc/w:sum_i   $acc/w:sum_q   %cie*
select -set write_cone $acc/w:write_i $acc/w:write_q %cie* @sum_cone %d
foreach {name cone} {acc_read_mux read_cone acc_drain_mux drain_cone acc_write_select write_cone} {
  select -set $cone @$cone t:* %i
  puts "$name: [lindex [tee -q -s result.string select -count @$cone] 0] cells"
  submod -name $name @$cone
  setattr -mod -set keep_hierarchy 1 $name
}

# ----------------------------------------------------------------------------
# The flow's mapping steps
# ----------------------------------------------------------------------------
proc map_design {top} {
  global lib_args lib_dont_use_args abc_args synth_full_args
  synth -top $top -run fine: {*}$synth_full_args
  chformal -remove
  delete t:\$print
  opt -purge
  if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
    techmap -map $::env(LATCH_MAP_FILE)
  }
  dfflibmap {*}$lib_args {*}$lib_dont_use_args
  opt
  setundef -zero
  abc {*}$abc_args
  splitnets
  opt_clean -purge
}

synth -flatten -run coarse:fine {*}$synth_full_args
map_design $::env(DESIGN_NAME)
tee -o $::env(RESULTS_DIR)/area_stat.json stat -json {*}$lib_args

# ----------------------------------------------------------------------------
# Probe registers, each mapped alone with the same steps
# ----------------------------------------------------------------------------
foreach probe {plain enable sync_reset sync_reset_enable} {
  design -reset
  read_verilog -sv $::env(TBF_ROOT)/scripts/area_probes.v
  hierarchy -top area_probe_$probe
  synth -top area_probe_$probe -run :fine {*}$synth_full_args
  map_design area_probe_$probe
  tee -o $::env(RESULTS_DIR)/area_probe_$probe.json stat -json {*}$lib_args
}
