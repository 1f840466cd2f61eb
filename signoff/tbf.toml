# ============================================================================
# tbf.toml: sign-off configuration of the tbf block
# ============================================================================
include = "signoff/tbf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
