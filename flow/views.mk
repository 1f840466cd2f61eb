# ============================================================================
# views.mk: hand-off views of the routed block
# ============================================================================

VIEWS_DIR      ?= build/views
VIEWS_ODB      ?= $(FINAL_ODB)
VIEWS_GDS      ?= $(FINAL_GDS)
VIEWS_SPEF     ?= $(FINAL_DIR)/6_final
VIEWS_RUN_NAME ?= local
VIEWS_COMMIT   ?= $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- flow constraints 2>/dev/null || echo -modified)
VIEWS_THREADS  := 4
VIEWS_WORK     := $(VIEWS_DIR)/work
VIEWS_OPENROAD  = $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

VIEW_MODELS := tbf_func_slow.lib tbf_func_fast.lib tbf_shift_slow.lib tbf_shift_fast.lib
VIEW_FILES  := $(addprefix $(VIEWS_DIR)/,tbf.gds tbf.lef tbf.v $(VIEW_MODELS) \
               tbf_slow.spef tbf_fast.spef tbf_func.sdc tbf_shift.sdc)

.PHONY: views test-views

views: $(VIEW_FILES)
	tclsh scripts/check_views.tcl $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Views written by OpenROAD
# ----------------------------------------------------------------------------
VIEW_SCRIPT := flow/views.tcl flow/settings.tcl
VIEW_INPUTS := VIEW_INPUT=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_SPEF)

$(VIEWS_DIR)/tbf.lef: $(VIEWS_ODB) $(VIEW_SCRIPT)
	@mkdir -p $(VIEWS_WORK)
	VIEW=lef $(VIEW_INPUTS) VIEW_OUTPUT=$@ \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/lef.log flow/views.tcl

$(VIEWS_DIR)/tbf.v: $(VIEWS_ODB) $(VIEW_SCRIPT)
	@mkdir -p $(VIEWS_WORK)
	VIEW=netlist $(VIEW_INPUTS) VIEW_OUTPUT=$@ \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/netlist.log flow/views.tcl

# Port budgets resolved on the final database, with both corners' SPEF
$(VIEWS_DIR)/tbf_%.sdc: $(VIEWS_ODB) constraints/tbf_%.sdc $(VIEW_SCRIPT)
	@mkdir -p $(VIEWS_WORK)
	VIEW=sdc VIEW_MODE=$* $(VIEW_INPUTS) VIEW_OUTPUT=$@ \
	  VIEW_RUN_NAME='$(VIEWS_RUN_NAME)' VIEW_COMMIT='$(VIEWS_COMMIT)' \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/sdc_$*.log flow/views.tcl

# One session for each mode and corner, from the hand-off SDC of the mode
define timing_model
	@mkdir -p $(VIEWS_WORK)
	VIEW=liberty VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(VIEWS_DIR)/tbf_$(1).sdc \
	  $(VIEW_INPUTS) VIEW_OUTPUT=$@ \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/liberty_$(1)_$(2).log flow/views.tcl
endef

$(VIEWS_DIR)/tbf_func_%.lib: $(VIEWS_DIR)/tbf_func.sdc $(VIEWS_ODB) $(VIEW_SCRIPT)
	$(call timing_model,func,$*)

$(VIEWS_DIR)/tbf_shift_%.lib: $(VIEWS_DIR)/tbf_shift.sdc $(VIEWS_ODB) $(VIEW_SCRIPT)
	$(call timing_model,shift,$*)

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

# ----------------------------------------------------------------------------
# Check of the views, and its bad-input cases
# ----------------------------------------------------------------------------
# Each case builds a folder of views with one fault, which the check must
# report as its only failure, in exactly the line given
define views_case
	tclsh tests/cases/views_$(1).tcl $(VIEWS_DIR) $(VIEWS_DIR)/test/$(1)
	tclsh scripts/check_views.tcl $(VIEWS_DIR)/test/$(1) > $(VIEWS_DIR)/test/$(1).log; test $$? -eq 1
	grep -qxF '$(2)' $(VIEWS_DIR)/test/$(1).log
	test $$(grep -c '^FAIL' $(VIEWS_DIR)/test/$(1).log) -eq 1
	@echo "check_views rejects $(1)"
endef

test-views: $(VIEW_FILES)
	tclsh scripts/check_views.tcl $(VIEWS_DIR)
	$(call views_case,lef_pin_removed,FAIL  lef: 1 ports missing s_axis_beam_tdata[0])
	$(call views_case,lef_antenna_removed,FAIL  lef: 1 signal pins without antenna data m_axis_feed_tvalid)
	$(call views_case,sdc_source,FAIL  sdc shift: 1 files sourced /opt/signoff/sdc.tcl)
