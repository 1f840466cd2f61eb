# ============================================================================
# Makefile: build, test and sign-off targets of tbf
# ============================================================================

SIGNOFF ?= signoff
CONFIG  := signoff/tbf.toml
JOBS    ?= 6

.PHONY: all bench function early xcheck check-floorplan ci signoff signoff-build scan-sim test-scan-sim clean

all: place

# ----------------------------------------------------------------------------
# Physical flow stages
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# ----------------------------------------------------------------------------
# Four-state reset check of the synthesized netlist, and its bad-input case
# ----------------------------------------------------------------------------
xcheck: $(SYNTH_V)
	tests/xcheck/run.sh
	tests/xcheck/run.sh --selftest

# ----------------------------------------------------------------------------
# Placed design checks
# ----------------------------------------------------------------------------
early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(JOBS)

# ----------------------------------------------------------------------------
# Continuous integration and full sign-off
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

# Every stage from a clean checkout to GDS and the views, then the sign-off
# run and the own checks. Both always run, and either fails the target.
OWN_CHECKS := check-floorplan test-check-floorplan scan-sim test-scan-sim clock-report routed-timing \
              test-routed-timing xcheck test-views

signoff-build: gds route-image views
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full -j 8; status=$$?; \
	  $(MAKE) -k $(OWN_CHECKS) || status=1; exit $$status

signoff: signoff-build

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
scan-sim: $(FINAL_ODB)
	scripts/scan_shift_sim --netlist $(FLOW_DIR)/6_final.v --chains $(FLOW_DIR)/reports/scan_chains.txt

test-scan-sim: $(FINAL_ODB)
	tests/cases/scan_chain_cut.sh $(FLOW_DIR)/6_final.v $(FLOW_DIR)/reports/scan_chains.txt

clean:
	rm -rf build/flow build/signoff build/views
