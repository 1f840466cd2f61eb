# ============================================================================
# flow.mk: synthesis, floorplan and placement targets of tbf
# ============================================================================

FLOW_DIR     := build/flow
FLOW_THREADS := 6
OPENROAD     ?= openroad
PYTHON       ?= python3
PYTHON_EXE   ?= python3
OPENROAD_ARGS = -no_init -no_splash -threads $(FLOW_THREADS) -exit

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_V     := $(FLOW_DIR)/1_synth.v
FLOORPLAN   := $(FLOW_DIR)/2_5_grid.odb
PLACED_ODB  := $(FLOW_DIR)/3_2_detail_place.odb
TIMING_RPT  := $(FLOW_DIR)/reports/3_3_timing.rpt

.PHONY: synth floorplan place place-image check-floorplan test-check-floorplan FORCE

synth: $(SYNTH_V)
floorplan: $(FLOORPLAN)
place: $(PLACED_ODB) $(TIMING_RPT)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on the checksum of its inputs, which is rewritten only when
# a checksum changes, so that a touched but unchanged file reruns nothing.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis (OpenROAD-flow-scripts)
# ----------------------------------------------------------------------------
ORFS_DIRS := RESULTS_DIR=$(CURDIR)/$(FLOW_DIR)/synth/results \
             LOG_DIR=$(CURDIR)/$(FLOW_DIR)/synth/logs \
             REPORTS_DIR=$(CURDIR)/$(FLOW_DIR)/synth/reports \
             OBJECTS_DIR=$(CURDIR)/$(FLOW_DIR)/synth/objects

$(FLOW_DIR)/1_synth.md5: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk constraints/tbf_func.sdc)

$(SYNTH_V): $(FLOW_DIR)/1_synth.md5
	rm -rf $(FLOW_DIR)/synth
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  TBF_ROOT=$(CURDIR) TBF_RTL_FILES="$(abspath $(RTL_FILES))" \
	  NUM_CORES=$(FLOW_THREADS) $(ORFS_DIRS) do-yosys-canonicalize do-yosys
	cp $(FLOW_DIR)/synth/results/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan and placement (own OpenROAD stages)
# ----------------------------------------------------------------------------
STAGE_COMMON := flow/settings.tcl flow/stage.tcl constraints/tbf_func.sdc

# stage name, input database, script
define stage
$(FLOW_DIR)/$(1).md5: $(2) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(STAGE_COMMON))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).md5
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ \
	  $(OPENROAD) $(OPENROAD_ARGS) -log $(FLOW_DIR)/logs/$(1).log flow/$(3).tcl
endef

$(eval $(call stage,2_1_floorplan,$(SYNTH_V),floorplan))
$(eval $(call stage,2_2_macros,$(FLOW_DIR)/2_1_floorplan.odb,macros))
$(eval $(call stage,2_3_pins,$(FLOW_DIR)/2_2_macros.odb,pins))
$(eval $(call stage,2_4_scan,$(FLOW_DIR)/2_3_pins.odb,scan))
$(eval $(call stage,2_5_grid,$(FLOW_DIR)/2_4_scan.odb,grid))
$(eval $(call stage,3_1_global_place,$(FLOW_DIR)/2_5_grid.odb,global_place))
$(eval $(call stage,3_2_detail_place,$(FLOW_DIR)/3_1_global_place.odb,detail_place))

$(FLOW_DIR)/3_3_timing.md5: $(PLACED_ODB) FORCE
	$(call stamp,$(PLACED_ODB) flow/timing.tcl $(STAGE_COMMON))

$(TIMING_RPT): $(FLOW_DIR)/3_3_timing.md5
	STAGE_INPUT=$(PLACED_ODB) STAGE_OUTPUT=$@ \
	  $(OPENROAD) $(OPENROAD_ARGS) -log $(FLOW_DIR)/logs/3_3_timing.log flow/timing.tcl

PLACED_PNG := $(FLOW_DIR)/reports/3_2_detail_place.png

place-image: $(PLACED_PNG)

$(PLACED_PNG): $(PLACED_ODB) flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PLACED_ODB:.odb=.def) $@

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
check-floorplan: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD) $(OPENROAD_ARGS) scripts/check_floorplan.tcl

# A turned SRAM and two swapped pins must both be caught
BAD_ODB := $(FLOW_DIR)/tests/floorplan_bad.odb
BAD_LOG := $(FLOW_DIR)/tests/floorplan_bad.log

test-check-floorplan: $(PLACED_ODB)
	@mkdir -p $(dir $(BAD_ODB))
	CHECK_ODB=$(PLACED_ODB) BAD_ODB=$(BAD_ODB) $(OPENROAD) $(OPENROAD_ARGS) tests/cases/floorplan_bad.tcl
	CHECK_ODB=$(BAD_ODB) $(OPENROAD) $(OPENROAD_ARGS) scripts/check_floorplan.tcl > $(BAD_LOG) 2>&1; test $$? -eq 1
	grep -q "^FAIL  macro: .*orientation R270 (plan R90)" $(BAD_LOG)
	grep -q "^FAIL  pins: beam-in: plan order" $(BAD_LOG)
	@echo "check_floorplan rejects the bad floorplan"
