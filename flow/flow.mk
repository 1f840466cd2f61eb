# ============================================================================
# flow.mk: synthesis, floorplan and placement targets of tbf
# ============================================================================

FLOW_DIR     := build/flow
FLOW_THREADS := 8
OPENROAD     ?= openroad
PYTHON       ?= python3
PYTHON_EXE   ?= python3
OPENROAD_ARGS = -no_init -no_splash -threads $(FLOW_THREADS) -exit

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_V     := $(FLOW_DIR)/1_synth.v
FLOORPLAN   := $(FLOW_DIR)/2_5_grid.odb
PLACED_ODB  := $(FLOW_DIR)/3_2_detail_place.odb
TIMING_RPT  := $(FLOW_DIR)/reports/3_3_timing.rpt

CTS_ODB     := $(FLOW_DIR)/4_1_cts.odb
ROUTED_ODB  := $(FLOW_DIR)/5_2_detail_route.odb
ECO_ODB     := $(FLOW_DIR)/5_3_eco.odb
ECO2_ODB    := $(FLOW_DIR)/5_4_eco.odb
FINAL_DIR   ?= $(FLOW_DIR)
FINAL_ODB   := $(FINAL_DIR)/6_final.odb
FINAL_GDS   := $(FINAL_DIR)/6_final.gds

.PHONY: synth floorplan place cts route eco final gds place-image route-image clock-report routed-timing test-routed-timing \
        check-floorplan test-check-floorplan FORCE

synth: $(SYNTH_V)
floorplan: $(FLOORPLAN)
place: $(PLACED_ODB) $(TIMING_RPT)
cts: $(CTS_ODB)
route: $(ROUTED_ODB)
eco: $(ECO2_ODB)
final: $(FLOW_DIR)/6_final.odb
gds: $(FINAL_GDS)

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

# stage name, input database, script, other files that the script sources
define stage
$(FLOW_DIR)/$(1).md5: $(2) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(4) $(STAGE_COMMON))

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
$(eval $(call stage,3_2_detail_place,$(FLOW_DIR)/3_1_global_place.odb,detail_place,flow/spares.tcl))

$(eval $(call stage,4_1_cts,$(PLACED_ODB),cts))
$(eval $(call stage,5_1_global_route,$(FLOW_DIR)/4_1_cts.odb,global_route,flow/diodes.tcl))
$(eval $(call stage,5_2_detail_route,$(FLOW_DIR)/5_1_global_route.odb,detail_route))
$(eval $(call stage,6_final,$(FLOW_DIR)/5_4_eco.odb,final,flow/extract.tcl))

# The ECO reads parasitics from a session of its own, because extraction
# drops the router's patches from the database in memory
ECO_PARASITICS := $(FLOW_DIR)/5_3_extract

$(FLOW_DIR)/5_3_extract.md5: $(ROUTED_ODB) FORCE
	$(call stamp,$(ROUTED_ODB) flow/eco_extract.tcl flow/extract.tcl $(STAGE_COMMON))

$(ECO_PARASITICS).slow.spef: $(FLOW_DIR)/5_3_extract.md5
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	STAGE_INPUT=$(ROUTED_ODB) STAGE_OUTPUT=$(ECO_PARASITICS) \
	  $(OPENROAD) $(OPENROAD_ARGS) -log $(FLOW_DIR)/logs/5_3_extract.log flow/eco_extract.tcl

$(FLOW_DIR)/5_3_eco.md5: $(ROUTED_ODB) $(ECO_PARASITICS).slow.spef FORCE
	$(call stamp,$(ROUTED_ODB) $(ECO_PARASITICS).slow.spef $(ECO_PARASITICS).fast.spef flow/eco.tcl flow/diodes.tcl flow/eco_extract.tcl flow/extract.tcl $(STAGE_COMMON))

$(ECO_ODB): $(FLOW_DIR)/5_3_eco.md5
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	STAGE_INPUT=$(ROUTED_ODB) STAGE_OUTPUT=$@ ECO_PARASITICS=$(ECO_PARASITICS) OPENROAD=$(OPENROAD) \
	  $(OPENROAD) $(OPENROAD_ARGS) -log $(FLOW_DIR)/logs/5_3_eco.log flow/eco.tcl

# A second round repairs on the fresh extraction of the first round's result.
# The nets that the first round routes again come out with other wires than
# its estimate assumed (run R: fast-corner hold +0.080 ns estimated, +0.034
# ns extracted, behind two buffered drivers). Without a change it keeps the
# routing.
$(FLOW_DIR)/5_4_eco.md5: $(ECO_ODB) FORCE
	$(call stamp,$(ECO_ODB) $(FLOW_DIR)/5_3_eco_check.slow.spef $(FLOW_DIR)/5_3_eco_check.fast.spef flow/eco.tcl flow/diodes.tcl flow/eco_extract.tcl flow/extract.tcl $(STAGE_COMMON))

$(ECO2_ODB): $(FLOW_DIR)/5_4_eco.md5
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	STAGE_INPUT=$(ECO_ODB) STAGE_OUTPUT=$@ ECO_PARASITICS=$(FLOW_DIR)/5_3_eco_check OPENROAD=$(OPENROAD) \
	  $(OPENROAD) $(OPENROAD_ARGS) -log $(FLOW_DIR)/logs/5_4_eco.log flow/eco.tcl

$(FLOW_DIR)/3_3_timing.md5: $(PLACED_ODB) FORCE
	$(call stamp,$(PLACED_ODB) flow/timing.tcl $(STAGE_COMMON))

$(TIMING_RPT): $(FLOW_DIR)/3_3_timing.md5
	STAGE_INPUT=$(PLACED_ODB) STAGE_OUTPUT=$@ \
	  $(OPENROAD) $(OPENROAD_ARGS) -log $(FLOW_DIR)/logs/3_3_timing.log flow/timing.tcl

ROUTED_TIMING := $(FINAL_DIR)/reports/6_timing.rpt

routed-timing: $(ROUTED_TIMING)

$(ROUTED_TIMING): $(FINAL_ODB) flow/timing.tcl
	STAGE_INPUT=$(FINAL_ODB) STAGE_OUTPUT=$@ TIMING_SPEF=$(FINAL_DIR)/6_final.slow.spef \
	  $(OPENROAD) $(OPENROAD_ARGS) -log $(FINAL_DIR)/logs/6_timing.log flow/timing.tcl

# The loop check must fail on parasitics five times too large
test-routed-timing: $(FINAL_ODB)
	tests/cases/loop_bad_spef.sh $(FINAL_ODB) $(FINAL_DIR)/6_final.slow.spef

PLACED_PNG := $(FLOW_DIR)/reports/3_2_detail_place.png

place-image: $(PLACED_PNG)

$(PLACED_PNG): $(PLACED_ODB) flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PLACED_ODB:.odb=.def) $@

PLACED_UNITS_PNG := $(FLOW_DIR)/reports/3_2_detail_place_units.png

.PHONY: place-units-image
place-units-image: $(PLACED_UNITS_PNG)

$(PLACED_UNITS_PNG): $(PLACED_ODB) flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py --units $(PLACED_ODB:.odb=.def) $@ 1000

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# A failure passes only where signoff/pending lists it with its figure
FLOORPLAN_LOG := $(FLOW_DIR)/reports/check_floorplan.log

check-floorplan: $(PLACED_ODB)
	@mkdir -p $(FLOW_DIR)/reports
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD) $(OPENROAD_ARGS) scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(FLOORPLAN_LOG); \
	  test $$status -eq 0 || scripts/listed_misses.sh floorplan $(FLOORPLAN_LOG)

# A turned SRAM, two swapped pins, a narrowed core and release 1.0's cell area
# must all be caught
BAD_ODB := $(FLOW_DIR)/tests/floorplan_bad.odb
BAD_LOG := $(FLOW_DIR)/tests/floorplan_bad.log

test-check-floorplan: $(PLACED_ODB)
	@mkdir -p $(dir $(BAD_ODB))
	CHECK_ODB=$(PLACED_ODB) BAD_ODB=$(BAD_ODB) $(OPENROAD) $(OPENROAD_ARGS) tests/cases/floorplan_bad.tcl
	CHECK_ODB=$(BAD_ODB) $(OPENROAD) $(OPENROAD_ARGS) scripts/check_floorplan.tcl > $(BAD_LOG) 2>&1; test $$? -eq 1
	grep -q "^FAIL  macro: .*orientation R270 (plan R90)" $(BAD_LOG)
	grep -q "^FAIL  pins: beam-in: plan order" $(BAD_LOG)
	grep -q "^FAIL  outline: core 1130.40 x 1818.18 um, frozen outline" $(BAD_LOG)
	grep -q "^FAIL  utilization: 5[0-9].[0-9][0-9]% at the start with [1-9][0-9]* um2 of spares (plan at most 53.0%)" $(BAD_LOG)
	! scripts/listed_misses.sh floorplan $(BAD_LOG) > $(BAD_LOG:.log=.listed)
	grep -q "^unlisted failure: macro: " $(BAD_LOG:.log=.listed)
	@echo "check_floorplan rejects the bad floorplan, and none of its failures is listed"

# ----------------------------------------------------------------------------
# GDS (the flow's KLayout scripts)
# ----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES   := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
STREAM_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(m).lef)
STREAM_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(m).gds)
KLAYOUT      ?= klayout

# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF. The SRAM LEFs list bit-cell masters that their GDS
# leaves empty.
$(FINAL_GDS): $(FINAL_ODB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(FINAL_DIR)/klayout.lyt \
	  --lef-files $(STREAM_LEFS) --reference-dir $(FINAL_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(KLAYOUT) -zz -rd design_name=tbf -rd in_def=$(FINAL_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(FINAL_DIR)/logs/6_gds.log; exit 1)
	tail -5 $(FINAL_DIR)/logs/6_gds.log

ROUTED_PNG := $(FINAL_DIR)/reports/6_final.png

route-image: $(ROUTED_PNG)

$(ROUTED_PNG): $(FINAL_ODB) flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(FINAL_DIR)/6_final.def $@

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# On the final stage's SPEFs, and failing on a missing or unreadable one
CLOCK_LOG    := $(FINAL_DIR)/logs/clock_report.log
CLOCK_REPORT := $(FINAL_DIR)/reports/clock_report.txt

clock-report: $(FINAL_ODB)
	@mkdir -p $(FINAL_DIR)/logs $(FINAL_DIR)/reports
	CHECK_ODB=$(FINAL_ODB) CHECK_PARASITICS=$(FINAL_DIR)/6_final \
	  $(OPENROAD) $(OPENROAD_ARGS) scripts/clock_report.tcl > $(CLOCK_LOG) 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CLOCK_LOG) | tee $(CLOCK_REPORT); test $$status -eq 0

# ----------------------------------------------------------------------------
# Area report of the synthesized design
# ----------------------------------------------------------------------------
# A second Yosys run on the flow's canonical RTLIL, with the flow's settings,
# that maps every arithmetic operator and the accumulator file's multiplexers
# into modules of their own (scripts/area_report.tcl), then the table by unit
# and by kind of cell (scripts/area_report.py) against the flow's netlist.
AREA_DIR    := $(FLOW_DIR)/area
AREA_REPORT := $(FLOW_DIR)/reports/area_report.txt

.PHONY: area-report
area-report: $(AREA_REPORT)

$(AREA_REPORT): $(SYNTH_V) $(FLOW_DIR)/2_1_floorplan.odb scripts/area_report.tcl scripts/area_probes.v scripts/area_report.py
	rm -rf $(AREA_DIR) && mkdir -p $(AREA_DIR)/results $(FLOW_DIR)/reports
	cp $(FLOW_DIR)/synth/results/1_1_yosys_canonicalize.rtlil $(AREA_DIR)/results/
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  TBF_ROOT=$(CURDIR) TBF_RTL_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(FLOW_THREADS) \
	  RESULTS_DIR=$(CURDIR)/$(AREA_DIR)/results LOG_DIR=$(CURDIR)/$(AREA_DIR)/logs \
	  REPORTS_DIR=$(CURDIR)/$(AREA_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(AREA_DIR)/objects \
	  SYNTH_SCRIPT=$(CURDIR)/scripts/area_report.tcl do-yosys > $(AREA_DIR)/yosys.log 2>&1 \
	  || (tail -30 $(AREA_DIR)/yosys.log; exit 1)
	$(PYTHON) scripts/area_report.py --stat $(AREA_DIR)/results/area_stat.json \
	  --probes '$(AREA_DIR)/results/area_probe_{kind}.json' \
	  --registers $(AREA_DIR)/results/area_registers.txt \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --flow-stat $(FLOW_DIR)/synth/reports/synth_stat.txt \
	  --floorplan-log $(FLOW_DIR)/logs/2_1_floorplan.log \
	  --source "commit $$(git rev-parse --short HEAD)$$(git status --porcelain -- $(RTL_FILES) flow/config.mk | grep -q . && echo ' with uncommitted changes')" > $@.new
	mv $@.new $@
	cat $@

.PHONY: test-area-report
test-area-report: $(AREA_REPORT)
	tests/cases/area_report_bad.sh $(AREA_DIR) $(FLOW_DIR)/synth/reports/synth_stat.txt \
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# SPARE_USED names the spares that an ECO has put into use, one a line
SPARE_ODB  ?= $(PLACED_ODB)
SPARE_USED ?=
SPARE_DIR  := $(FLOW_DIR)/spares

# database, name of the dump
define spare_dump
	@mkdir -p $(SPARE_DIR) $(FLOW_DIR)/reports
	SPARE_ODB=$(1) SPARE_DUMP=$(SPARE_DIR)/$(2).dump $(OPENROAD) $(OPENROAD_ARGS) scripts/spare_report.tcl \
	  > $(SPARE_DIR)/$(2).log 2>&1 || (tail -20 $(SPARE_DIR)/$(2).log; exit 1)
endef

SPARE_USED_ARGS = $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: spare-report spare-report-final spare-lookup test-spare-report

spare-report: $(SPARE_ODB)
	$(call spare_dump,$(SPARE_ODB),spare_report)
	$(PYTHON) scripts/spare_report.py $(SPARE_DIR)/spare_report.dump $(SPARE_USED_ARGS) \
	  > $(FLOW_DIR)/reports/spare_report.txt; status=$$?; cat $(FLOW_DIR)/reports/spare_report.txt; exit $$status

spare-report-final: $(FINAL_ODB)
	$(call spare_dump,$(FINAL_ODB),spare_report_final)
	$(PYTHON) scripts/spare_report.py $(SPARE_DIR)/spare_report_final.dump $(SPARE_USED_ARGS) \
	  > $(FINAL_DIR)/reports/spare_report_final.txt; status=$$?; cat $(FINAL_DIR)/reports/spare_report_final.txt; exit $$status

# SPARE_AT is taken as written, so that a name may hold a dollar sign
spare-lookup: $(SPARE_ODB)
	@test -n '$(value SPARE_AT)' || (echo "spare-lookup: SPARE_AT=<instance name | x,y in um> is required"; exit 1)
	$(call spare_dump,$(SPARE_ODB),spare_lookup)
	$(PYTHON) scripts/spare_report.py $(SPARE_DIR)/spare_lookup.dump $(SPARE_USED_ARGS) --at '$(value SPARE_AT)'

# A floating input, an input and an output on a functional net and a
# deleted cluster must each fail the report
test-spare-report: $(SPARE_ODB)
	OPENROAD=$(OPENROAD) tests/cases/spare_bad.sh $(SPARE_ODB)
