# ============================================================================
# queue_reset_pin.tcl: final database with the queue cleared from the pin
# ============================================================================

source flow/settings.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Bit 0 of the queue's write count takes the fabric reset pin as its clear,
# as the whole fabric did before its reset was sampled like data
set victim ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_ahb/write_count\[0\]*} $name]} {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL"} {
      set victim $pin
    }
  }
}
set pin_net [[$block findBTerm rst_fabric_n] getNet]
if {$victim eq "" || $pin_net eq "NULL"} {
  error "write count register or fabric reset pin not found"
}

puts "[[$victim getInst] getName]/RESET_B from [[$victim getNet] getName] to [$pin_net getName]"
$victim disconnect
$victim connect $pin_net
write_db $::env(BAD_ODB)
