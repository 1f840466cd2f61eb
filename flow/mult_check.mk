# ============================================================================
# mult_check.mk: full proof of undecided multiplier registers
# ============================================================================

PYTHON             ?= python3
MULT_CHECK_FINAL   ?= build/flow/6_final.v
MULT_CHECK_SYNTH   ?= build/flow/1_synth.v
MULT_CHECK_POINTS  ?= build/signoff/full/rtl/points.txt
MULT_CHECK_RTL     ?= $(wildcard rtl/*.sv)
MULT_CHECK_DIR     ?= build/mult_check
MULT_CHECK_THREADS ?= 8

MULT_CHECK = $(PYTHON) scripts/mult_check.py --points $(MULT_CHECK_POINTS) --rtl $(MULT_CHECK_RTL) \
             --work $(MULT_CHECK_DIR) --threads $(MULT_CHECK_THREADS)

.PHONY: mult-check test-mult-check

# The netlists are read where they lie and never made from here, so that a
# stale time stamp cannot start synthesis or the layout flow again
mult-check:
	$(MULT_CHECK) --netlist $(MULT_CHECK_FINAL); status=$$?; \
	  $(MULT_CHECK) --netlist $(MULT_CHECK_SYNTH) || status=1; exit $$status

test-mult-check:
	PYTHON=$(PYTHON) tests/cases/mult_check_bad.sh $(MULT_CHECK_FINAL) $(MULT_CHECK_POINTS) $(MULT_CHECK_DIR)/tests
