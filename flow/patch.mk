# ============================================================================
# patch.mk: release 1.3 as a spare-cell patch on release 1.2
# ============================================================================

ECO_DIR     := build/eco
ECO_PLAN    := $(ECO_DIR)/plan.txt
ECO_PATCHED := $(ECO_DIR)/6_0_patch
ECO_ROUTED  := $(ECO_DIR)/6_1_route
ECO_WIRED   := $(ECO_DIR)/6_2_wires.odb
ECO_USED    := $(ECO_PATCHED).spares_used
ECO_ODB     := $(ECO_DIR)/6_final.odb
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RUN      = $(OPENROAD) $(OPENROAD_ARGS) -log $(ECO_DIR)/logs/$(1).log $(2) > /dev/null \
               || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }

.PHONY: patch patch-plan

patch-plan: $(ECO_PLAN)
patch: $(ECO_ODB)

# ----------------------------------------------------------------------------
# Plan, spares wired in and changed nets routed, in rounds
# ----------------------------------------------------------------------------
$(ECO_DIR)/base_spares.dump: $(BASE_ODB) scripts/spare_report.tcl
	@mkdir -p $(ECO_DIR)/logs
	SPARE_ODB=$(BASE_ODB) SPARE_DUMP=$@ $(OPENROAD) $(OPENROAD_ARGS) scripts/spare_report.tcl \
	  > $(ECO_DIR)/logs/base_spares.log 2>&1 || { tail -20 $(ECO_DIR)/logs/base_spares.log; exit 1; }

ECO_ROUND_INPUTS := $(SYNTH_V) $(BASE_SYNTH) $(BASE_NETLIST) $(BASE_ODB) $(ECO_DIR)/base_spares.dump \
                    scripts/eco_rounds.sh scripts/eco_derive.py scripts/eco_avoid.py scripts/spare_report.py \
                    flow/eco_avoid.txt flow/eco_patch.tcl flow/eco_route.tcl flow/settings.tcl

$(ECO_ROUTED).md5: $(SYNTH_V) $(BASE_ODB) $(ECO_DIR)/base_spares.dump FORCE
	$(call stamp,$(ECO_ROUND_INPUTS))

$(ECO_ROUTED).def: $(ECO_ROUTED).md5
	ECO_DIR=$(ECO_DIR) BASE_ODB=$(BASE_ODB) BASE_SYNTH=$(BASE_SYNTH) BASE_NETLIST=$(BASE_NETLIST) \
	  SYNTH_V=$(SYNTH_V) ECO_LIBERTY=$(ECO_LIBERTY) ECO_LEFS="$(ECO_LEFS)" OPENROAD=$(OPENROAD) \
	  scripts/eco_rounds.sh

$(ECO_PLAN) $(ECO_PATCHED).odb $(ECO_USED): $(ECO_ROUTED).def

# ----------------------------------------------------------------------------
# Wiring copied back, final database
# ----------------------------------------------------------------------------
ECO_LEFS := $(STREAM_LEFS)

$(ECO_ROUTED).wires: $(ECO_ROUTED).def scripts/eco_wires.py
	$(PYTHON) scripts/eco_wires.py $(ECO_ROUTED).def $(ECO_ROUTED).nets $@

$(ECO_WIRED): $(ECO_ROUTED).wires $(ECO_PATCHED).odb flow/eco_wires.tcl
	ECO_INPUT=$(ECO_PATCHED).odb ECO_WIRES=$(ECO_ROUTED).wires ECO_OUTPUT=$@ \
	  $(call ECO_RUN,6_2_wires,flow/eco_wires.tcl)

# The final stage of the full flow writes the DEF, netlist and SPEFs
$(ECO_ODB): $(ECO_WIRED) flow/final.tcl flow/extract.tcl
	@mkdir -p $(ECO_DIR)/reports
	cp $(BASE_FLOW)/reports/scan_chains.txt $(ECO_DIR)/reports/scan_chains.txt
	STAGE_INPUT=$(ECO_WIRED) STAGE_OUTPUT=$@ $(call ECO_RUN,6_final,flow/final.tcl)

# The spares that the patch put into use leave the spare report
ifeq ($(FINAL_DIR),$(ECO_DIR))
spare-report-final: SPARE_USED = $(ECO_USED)
endif
