# ============================================================================
# reset_sram_clear.tcl: final database with an SRAM address register cleared
# ============================================================================

source flow/settings.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The feed tag of the power stage takes the core reset as a clear again.
# It selects the power-sum read address, as it did before the fix.
set victim ""
set reset_net ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    continue
  }
  if {[string match {u_feed_path/power_feed\[2\]*} $name]} {
    set victim $pin
  } elseif {$reset_net eq "" && [string match {u_feed_path/drained_valid*} $name]} {
    set reset_net [$pin getNet]
  }
}
if {$victim eq "" || $reset_net eq ""} {
  error "power feed register or core reset net not found"
}

puts "[[$victim getInst] getName]/RESET_B from [[$victim getNet] getName] to [$reset_net getName]"
$victim disconnect
$victim connect $reset_net
write_db $::env(BAD_ODB)
