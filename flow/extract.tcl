# ============================================================================
# extract.tcl: corner parasitics of a routed database
# ============================================================================
# Used by the ECO's extraction stage (eco_extract.tcl) and the final stage
# (final.tcl). Extraction drops the router's patches from the database in
# memory, so a caller writes its database before it calls this.

# One extraction at nominal RC, written once for each corner with the
# sign-off corner's scale as <stem>.slow.spef and <stem>.fast.spef, and read
# back into the corners of the session.
proc extract_corners {stem} {
  global platform_dir wire_rc_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  adjust_rc -res_factor $wire_rc_scale(slow) -cc_factor $wire_rc_scale(slow) -gndc_factor $wire_rc_scale(slow)
  write_spef $stem.slow.spef
  set fast_factor [expr {$wire_rc_scale(fast) / $wire_rc_scale(slow)}]
  adjust_rc -res_factor $fast_factor -cc_factor $fast_factor -gndc_factor $fast_factor
  write_spef $stem.fast.spef
  read_spef -corner slow $stem.slow.spef
  read_spef -corner fast $stem.fast.spef
}
