# ============================================================================
# base.mk: release 1.2 base rebuilt for metal-only changes
# ============================================================================

BASE_COMMIT    := c54fbb7e0015cba62a0c7a18b1368ec39df3d24c
BASE_DIR       := build/base
BASE_SRC       := $(BASE_DIR)/src
BASE_FLOW      := $(BASE_SRC)/build/flow
BASE_ODB       := $(BASE_FLOW)/6_final.odb
BASE_DEF       := $(BASE_FLOW)/6_final.def
BASE_GDS       := $(BASE_FLOW)/6_final.gds
BASE_NETLIST   := $(BASE_FLOW)/6_final.v
BASE_SYNTH     := $(BASE_FLOW)/1_synth.v
BASE_SPEF      := $(BASE_FLOW)/6_final
BASE_LEF       := $(BASE_SRC)/build/views/tbf.lef
BASE_LOG       ?= $(BASE_DIR)/base_build.log
BASE_REFERENCE := runs/release_1_2_def.md5
BASE_TEST_DIR  ?= $(BASE_DIR)/tests

.PHONY: base base-lef base-check test-base-check masks test-masks

base: $(BASE_GDS)
base-lef: $(BASE_LEF)

# ----------------------------------------------------------------------------
# Source of commit c54fbb7
# ----------------------------------------------------------------------------
# The tree is unpacked beside the target folder and moved in whole, so that an
# interrupted extraction never leaves a Makefile over a partial tree
$(BASE_SRC)/Makefile:
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null || { \
	  echo "base: commit $(BASE_COMMIT) is not in this clone's history (a shallow clone?)."; \
	  echo "base: fetch it with 'git fetch --unshallow' and run make again."; exit 1; }
	@test ! -e $(BASE_SRC) || { \
	  echo "base: $(BASE_SRC) exists without a Makefile; remove it to extract commit $(BASE_COMMIT) again."; exit 1; }
	rm -rf $(BASE_SRC).new
	mkdir -p $(BASE_SRC).new
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC).new
	test -f $(BASE_SRC).new/Makefile
	mv $(BASE_SRC).new $(BASE_SRC)

# ----------------------------------------------------------------------------
# Base database, DEF, netlist, SPEFs and GDS
# ----------------------------------------------------------------------------
# The base runs its own make with none of this make's variables. Make
# exports a variable given on the command line to its recipes as well as in
# MAKEFLAGS, so each such variable is removed from the environment too. Note
# that the environment's own value of such a variable is lost with it, and
# the base falls back on its default (PYTHON_EXE, for one).
BASE_COMMAND_VARIABLES = $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))
BASE_MAKE = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(addprefix -u ,$(BASE_COMMAND_VARIABLES)) make -C $(BASE_SRC)

# The base's own content stamps decide what runs again, so the GDS keeps its
# time when nothing changed
$(BASE_GDS): $(BASE_SRC)/Makefile FORCE
	@mkdir -p $(dir $(BASE_LOG))
	@echo "base: make gds in $(BASE_SRC), log $(BASE_LOG)"
	$(BASE_MAKE) gds > $(BASE_LOG) 2>&1 || { tail -30 $(BASE_LOG); echo "base: make gds failed, see $(BASE_LOG)"; exit 1; }
	@tail -3 $(BASE_LOG)

$(BASE_ODB) $(BASE_DEF) $(BASE_NETLIST) $(BASE_SYNTH) $(BASE_SPEF).slow.spef $(BASE_SPEF).fast.spef: $(BASE_GDS)

# After the GDS, so that two makes never run in the base at once
$(BASE_LEF): $(BASE_GDS) FORCE
	$(BASE_MAKE) build/views/tbf.lef >> $(BASE_LOG) 2>&1 || { tail -30 $(BASE_LOG); echo "base: LEF view failed, see $(BASE_LOG)"; exit 1; }
	@echo "base: $(BASE_LEF)"

# ----------------------------------------------------------------------------
# Base DEF against release 1.2
# ----------------------------------------------------------------------------
BASE_DIGEST = $(PYTHON) scripts/def_digest.py --check $(BASE_REFERENCE) --label "release 1.2"

base-check: $(BASE_DEF)
	$(BASE_DIGEST) $(BASE_DEF)

# One cell moved by one site must fail the check in its COMPONENTS section
# and there only
BASE_BAD_DEF := $(BASE_TEST_DIR)/6_final_moved.def

test-base-check: $(BASE_DEF)
	@mkdir -p $(BASE_TEST_DIR)
	awk '!moved && match($$0, /PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 9, RLENGTH - 10); \
	  $$0 = substr($$0, 1, RSTART + 8) (x + 480) " " substr($$0, RSTART + RLENGTH); moved = 1; print "moved: " $$0 > "/dev/stderr" } \
	  { print }' $(BASE_DEF) > $(BASE_BAD_DEF)
	! cmp -s $(BASE_DEF) $(BASE_BAD_DEF)
	$(BASE_DIGEST) $(BASE_BAD_DEF) > $(BASE_BAD_DEF:.def=.log); test $$? -eq 1
	grep -q '^FAIL  def COMPONENTS: 142761 lines, md5 [0-9a-f]* (release 1.2: 142761 lines, md5 ' $(BASE_BAD_DEF:.def=.log)
	test $$(grep -c '^FAIL  def ' $(BASE_BAD_DEF:.def=.log)) -eq 1
	grep -q '^FAIL  $(BASE_BAD_DEF): 1 of 7 sections differ from release 1.2' $(BASE_BAD_DEF:.def=.log)
	@echo "def_digest rejects the base DEF with one cell moved"

# ----------------------------------------------------------------------------
# Masks of a metal-only change against the base
# ----------------------------------------------------------------------------
MASKS_GDS      ?= build/eco/6_final.gds
MASKS_REPORT   ?= build/eco/reports/compare_masks.txt
MASKS_LYP      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_TEST_DIR ?= $(BASE_DIR)/tests/masks
COMPARE_MASKS   = $(PYTHON_EXE) scripts/compare_masks.py --lyp $(MASKS_LYP)

masks: $(MASKS_GDS) $(BASE_GDS)
	@mkdir -p $(dir $(MASKS_REPORT))
	$(COMPARE_MASKS) $(MASKS_GDS) $(BASE_GDS) > $(MASKS_REPORT); status=$$?; cat $(MASKS_REPORT); exit $$status

# case name, expected exit status, expected lines (a comma is written $(comma))
comma := ,

define masks_case
	$(COMPARE_MASKS) $(MASKS_TEST_DIR)/$(1).gds $(BASE_GDS) > $(MASKS_TEST_DIR)/$(1).log; test $$? -eq $(2)
	grep -q '$(3)' $(MASKS_TEST_DIR)/$(1).log
	$(if $(4),grep -q '$(4)' $(MASKS_TEST_DIR)/$(1).log)
	@echo "compare_masks $(if $(filter 0,$(2)),passes,rejects) $(1)"
endef

test-masks: $(BASE_GDS)
	$(PYTHON_EXE) tests/cases/masks_bad.py $(BASE_GDS) $(MASKS_TEST_DIR)
	$(call masks_case,topmetal1_added,1,^FAIL  layer TopMetal1.drawing (126/0): 1 shapes added$(comma) 0 removed in 1 cells (tbf))
	$(call masks_case,gatpoly_moved,1,^FAIL  layer GatPoly.drawing (5/0): 1 shapes added$(comma) 1 removed in 1 cells (sg13g2_inv_1))
	$(call masks_case,cell_moved,1,^FAIL  instances: tbf holds 1 instances of sg13g2_nand2_1 only in the new GDS and 1 only in the base)
	$(call masks_case,cell_added,1,^FAIL  cells: 1 only in the new GDS (sg13g2_inv_1_eco))
	$(call masks_case,metal2_moved,0,^  Metal2.drawing  *10/0  *1  *1  *1  *0  *0$$,^PASS  masks: 1 layers differ)
	$(call masks_case,via1_added,0,^  Via1.drawing  *19/0  *1  *0  *0  *1  *0$$,^PASS  masks: 3 layers differ)
	$(COMPARE_MASKS) $(MASKS_TEST_DIR)/missing.gds $(BASE_GDS) > $(MASKS_TEST_DIR)/missing.log; test $$? -eq 1
	grep -q '^FAIL  input: missing GDS $(MASKS_TEST_DIR)/missing.gds' $(MASKS_TEST_DIR)/missing.log
	@echo "compare_masks passes the metal changes only"
