# ============================================================================
# views.mk: hand-off views of the routed block
# ============================================================================

VIEWS_DIR     ?= build/views
VIEWS_ODB     ?= $(FINAL_ODB)
VIEWS_GDS     ?= $(FINAL_GDS)
VIEWS_SPEF    ?= $(FLOW_DIR)/6_final
VIEWS_THREADS := 4
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_RUN      = $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,tbf.gds tbf.lef tbf.v tbf_slow.lib tbf_fast.lib \
              tbf_slow.spef tbf_fast.spef tbf_func.sdc tbf_shift.sdc)

.PHONY: views test-views

views: $(VIEW_FILES)
	tclsh scripts/check_views.tcl $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Views written by OpenROAD
# ----------------------------------------------------------------------------
VIEW_SCRIPT := flow/views.tcl flow/settings.tcl flow/stage.tcl

$(VIEWS_DIR)/tbf.lef: $(VIEWS_ODB) $(VIEW_SCRIPT)
	@mkdir -p $(VIEWS_WORK)
	VIEW=lef VIEW_INPUT=$(VIEWS_ODB) VIEW_OUTPUT=$@ \
	  $(VIEWS_RUN) -log $(VIEWS_WORK)/lef.log flow/views.tcl

$(VIEWS_DIR)/tbf.v: $(VIEWS_ODB) $(VIEW_SCRIPT)
	@mkdir -p $(VIEWS_WORK)
	VIEW=netlist VIEW_INPUT=$(VIEWS_ODB) VIEW_OUTPUT=$@ \
	  $(VIEWS_RUN) -log $(VIEWS_WORK)/netlist.log flow/views.tcl

# One session for each corner, with that corner's SPEF
$(VIEWS_DIR)/tbf_%.lib: $(VIEWS_ODB) $(VIEW_SCRIPT) constraints/tbf_func.sdc
	@mkdir -p $(VIEWS_WORK)
	VIEW=$* VIEW_INPUT=$(VIEWS_ODB) VIEW_SPEF=$(if $(VIEWS_SPEF),$(VIEWS_SPEF).$*.spef) VIEW_OUTPUT=$@ \
	  $(VIEWS_RUN) -log $(VIEWS_WORK)/$*.log flow/views.tcl

# ----------------------------------------------------------------------------
# Copied views
# ----------------------------------------------------------------------------
# The final stage writes both SPEFs beside its database
$(VIEWS_DIR)/tbf_%.spef: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SPEF).$*.spef $@

$(VIEWS_DIR)/tbf.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/tbf_%.sdc: constraints/tbf_%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Check of the views, and its bad-input case
# ----------------------------------------------------------------------------
VIEWS_BAD := $(VIEWS_DIR)/test/lef_pin_removed

test-views: $(VIEW_FILES)
	tclsh scripts/check_views.tcl $(VIEWS_DIR)
	tclsh tests/cases/views_lef_pin_removed.tcl $(VIEWS_DIR) $(VIEWS_BAD)
	tclsh scripts/check_views.tcl $(VIEWS_BAD) > $(VIEWS_BAD).log; test $$? -eq 1
	grep -q '^FAIL  lef: 1 ports missing s_axis_beam_tdata\[0\]$$' $(VIEWS_BAD).log
	test $$(grep -c '^FAIL' $(VIEWS_BAD).log) -eq 1
	@echo "check_views rejects the LEF without s_axis_beam_tdata[0]"
