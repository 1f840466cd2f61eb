# ============================================================================
# tbf.toml: sign-off configuration of the tbf block
# ============================================================================
include = ["signoff/tbf.limits.toml", "signoff/tbf.power.toml"]
design  = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tbf_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace plain ones before the power grid and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are handled alike, so only HTRANS[1] decides whether a transfer starts"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.write_pointer", "u_ahb.read_request", "u_regs.read_pointer", "u_regs.read_ack"]
reason = "Gray queue pointers and the read handshake levels, each through its own tbf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.queue_storage", "u_ahb.read_address"]
to     = ["u_regs.access_address", "u_regs.lane_bus_wdata"]
reason = "queue words and the read address are held until the synchronized write pointer or read request selects them"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
to     = ["u_ahb.ahb_hrdata"]
reason = "read data is held until the synchronized acknowledge loads it"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_fabric_reset_sync.stage", "u_regs.u_fabric_reset_sync.stage"]
modes  = ["func"]
reason = "fabric reset pin: sampled by tbf_reset_sync on both edges, and seen by the core through tbf_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage", "u_ahb.u_core_reset_sync.stage"]
modes  = ["func"]
reason = "core reset pin: sampled by tbf_reset_sync on both edges, and seen by the fabric through tbf_sync"


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The old lower bound sends -8192, which the feed framer cannot negate
[[fault]]
patch = "tests/faults/old_lower_bound.patch"
fails = "bench"

# The window-end update never marked busy, as before release 1.4
[[fault]]
patch = "tests/faults/window_update_partial.patch"
fails = "bench"

# The table indexed by P[19:15], as before release 1.4
[[fault]]
patch = "tests/faults/index_half_range.patch"
fails = "bench"

# A write seen after the core reset answered OKAY and dropped, as before release 1.4
[[fault]]
patch = "tests/faults/core_reset_drop.patch"
fails = "bench"
