# ============================================================================
# Makefile: build, test and sign-off targets of tbf
# ============================================================================

SIGNOFF ?= signoff
CONFIG  := signoff/tbf.toml
JOBS    ?= 6

.PHONY: all bench function early check-floorplan ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Physical flow stages
# ----------------------------------------------------------------------------
include flow/flow.mk

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(JOBS)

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

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/flow build/signoff
