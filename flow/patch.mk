# ============================================================================
# patch.mk: release 1.3 as a spare-cell patch on release 1.2
# ============================================================================

ECO_DIR     := build/eco
ECO_PLAN    := $(ECO_DIR)/plan.txt
ECO_PATCHED := $(ECO_DIR)/6_1_patch
ECO_ROUTED  := $(ECO_DIR)/6_2_route
ECO_WIRED   := $(ECO_DIR)/6_3_wires
ECO_USED    := $(ECO_WIRED).spares_used
ECO_LEFS    := $(STREAM_LEFS)
ECO_ODB     := $(ECO_DIR)/6_final.odb
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RUN      = $(OPENROAD) $(OPENROAD_ARGS) -log $(ECO_DIR)/logs/$(1).log $(2) > /dev/null \
               || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }

.PHONY: patch patch-plan patch-timing

patch-plan: $(ECO_PLAN)
patch: $(ECO_ODB)

# ----------------------------------------------------------------------------
# Plan: changed registers, taps and spares
# ----------------------------------------------------------------------------
$(ECO_DIR)/base_spares.dump: $(BASE_ODB) scripts/spare_report.tcl
	@mkdir -p $(ECO_DIR)/logs
	SPARE_ODB=$(BASE_ODB) SPARE_DUMP=$@ $(OPENROAD) $(OPENROAD_ARGS) scripts/spare_report.tcl \
	  > $(ECO_DIR)/logs/base_spares.log 2>&1 || { tail -20 $(ECO_DIR)/logs/base_spares.log; exit 1; }

$(ECO_DIR)/plan.md5: $(SYNTH_V) $(BASE_ODB) $(ECO_DIR)/base_spares.dump FORCE
	$(call stamp,$(SYNTH_V) $(BASE_SYNTH) $(BASE_NETLIST) $(ECO_DIR)/base_spares.dump \
	  scripts/eco_derive.py scripts/spare_report.py flow/eco_avoid.txt)

$(ECO_PLAN): $(ECO_DIR)/plan.md5
	$(PYTHON) scripts/eco_derive.py --base-synth $(BASE_SYNTH) --new-synth $(SYNTH_V) \
	  --base-netlist $(BASE_NETLIST) --spare-dump $(ECO_DIR)/base_spares.dump \
	  --avoid flow/eco_avoid.txt --liberty $(ECO_LIBERTY) --plan $@.new > $(ECO_DIR)/logs/eco_derive.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco_derive.log; exit 1; }
	grep "^PASS\|^Plan" $(ECO_DIR)/logs/eco_derive.log
	mv $@.new $@

# ----------------------------------------------------------------------------
# Spares wired into the base
# ----------------------------------------------------------------------------
$(ECO_PATCHED).md5: $(ECO_PLAN) $(BASE_ODB) FORCE
	$(call stamp,$(ECO_PLAN) $(BASE_ODB) flow/eco_patch.tcl flow/eco_common.tcl flow/settings.tcl)

$(ECO_PATCHED).odb: $(ECO_PATCHED).md5
	@mkdir -p $(ECO_DIR)/logs
	ECO_BASE=$(BASE_ODB) ECO_PLAN=$(ECO_PLAN) ECO_OUTPUT=$(ECO_PATCHED) \
	  $(call ECO_RUN,6_1_patch,flow/eco_patch.tcl)
	grep "^Patch:" $(ECO_DIR)/logs/6_1_patch.log

# ----------------------------------------------------------------------------
# Changed nets routed with every other wire held
# ----------------------------------------------------------------------------
$(ECO_ROUTED).md5: $(ECO_PATCHED).odb FORCE
	$(call stamp,$(ECO_PATCHED).def $(ECO_PATCHED).changed_nets flow/eco_route.tcl flow/eco_common.tcl \
	  flow/settings.tcl)

$(ECO_ROUTED).def: $(ECO_ROUTED).md5
	ECO_INPUT=$(ECO_PATCHED) ECO_OUTPUT=$(ECO_ROUTED) ECO_LEFS="$(ECO_LEFS)" \
	  $(call ECO_RUN,6_2_route,flow/eco_route.tcl)
	grep "^Held:\|^Route:" $(ECO_DIR)/logs/6_2_route.log

$(ECO_USED): $(ECO_WIRED).odb

$(ECO_ROUTED).wires: $(ECO_ROUTED).def scripts/eco_wires.py
	$(PYTHON) scripts/eco_wires.py $(ECO_ROUTED).def $(ECO_ROUTED).nets $@

$(ECO_WIRED).md5: $(ECO_ROUTED).wires $(ECO_PATCHED).odb FORCE
	$(call stamp,$(ECO_ROUTED).wires $(ECO_PATCHED).odb flow/eco_wires.tcl flow/eco_antenna.tcl \
	  flow/eco_avoid.txt flow/eco_common.tcl flow/settings.tcl)

$(ECO_WIRED).odb: $(ECO_WIRED).md5
	ECO_INPUT=$(ECO_PATCHED) ECO_WIRES=$(ECO_ROUTED).wires ECO_OUTPUT=$(ECO_WIRED) \
	  $(call ECO_RUN,6_3_wires,flow/eco_wires.tcl)
	grep "^Wires:\|^Antenna:" $(ECO_DIR)/logs/6_3_wires.log
	@echo "patch: $$(cat $(ECO_WIRED).drc.rpt 2>/dev/null | grep -c 'violation type') router violations left"

# The antenna repair's report parser on good and bad reports
.PHONY: test-eco-antenna
test-eco-antenna:
	$(OPENROAD) -no_init -no_splash -exit tests/cases/eco_antenna_bad.tcl

# The final stage of the full flow writes the DEF, netlist and SPEFs
$(ECO_ODB): $(ECO_WIRED).odb flow/final.tcl flow/extract.tcl
	@mkdir -p $(ECO_DIR)/reports
	cp $(BASE_FLOW)/reports/scan_chains.txt $(ECO_DIR)/reports/scan_chains.txt
	STAGE_INPUT=$(ECO_WIRED).odb STAGE_OUTPUT=$@ $(call ECO_RUN,6_final,flow/final.tcl)

# ----------------------------------------------------------------------------
# Slack into the beat register, base and patch
# ----------------------------------------------------------------------------
PATCH_TIMING := $(ECO_DIR)/reports/patch_timing.txt

patch-timing: $(PATCH_TIMING)

$(PATCH_TIMING): $(ECO_ODB) $(BASE_ODB) scripts/patch_timing.tcl
	CHECK_ODB=$(BASE_ODB) CHECK_PARASITICS=$(BASE_SPEF) $(OPENROAD) $(OPENROAD_ARGS) scripts/patch_timing.tcl \
	  2>&1 | grep -v '^\[' > $@.new
	CHECK_ODB=$(ECO_ODB) CHECK_PARASITICS=$(ECO_DIR)/6_final $(OPENROAD) $(OPENROAD_ARGS) scripts/patch_timing.tcl \
	  2>&1 | grep -v '^\[' >> $@.new
	grep -q "all 112 bits" $@.new
	mv $@.new $@
	cat $@

# ----------------------------------------------------------------------------
# LEF against release 1.2's
# ----------------------------------------------------------------------------
.PHONY: lef-compare
lef-compare: $(VIEWS_DIR)/tbf.lef $(BASE_LEF)
	@if cmp -s $(VIEWS_DIR)/tbf.lef $(BASE_LEF); then \
	  echo "lef-compare: $(VIEWS_DIR)/tbf.lef equals release 1.2's $(BASE_LEF)"; \
	else \
	  diff $(BASE_LEF) $(VIEWS_DIR)/tbf.lef | head -20; \
	  echo "lef-compare: $(VIEWS_DIR)/tbf.lef differs from release 1.2's $(BASE_LEF)"; \
	fi

# The spares that the patch put into use leave the spare report
ifeq ($(FINAL_DIR),$(ECO_DIR))
spare-report-final: SPARE_USED = $(ECO_USED)
endif
