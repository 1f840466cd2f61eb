# ============================================================================
# config.mk: synthesis settings for OpenROAD-flow-scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = tbf
export DESIGN_NICKNAME = tbf
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES   = $(TBF_RTL_FILES)
export SDC_FILE        = $(TBF_ROOT)/constraints/tbf_func.sdc

# ----------------------------------------------------------------------------
# SRAM views from the PDK, since the platform folder lacks the 256x32 macros
# ----------------------------------------------------------------------------
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Map against the sign-off corner
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8333

# ABC's buffers are removed by the floorplan stage (remove_buffers), which
# takes the place of the flow's REMOVE_ABC_BUFFERS.

# Multipliers as radix-4 Booth multipliers, adders with the flow's
# Kogge-Stone carry network as before. The area report of release 1.0
# (runs/area_release_1_0.txt) puts 316,837 um2 of the area run in the
# twenty multipliers of the lanes and the feed path; with Booth recoding the
# standard-cell area of the floorplan stage falls from 722,469 to 655,305 um2
# (starting utilization 54.1% to 50.9%). The Brent-Kung carry network would
# save another 23,859 um2 but lengthens the adder in the accumulate loop,
# the block's critical path, so it is not taken.
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -booth
