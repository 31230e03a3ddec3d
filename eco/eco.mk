# ============================================================================
# eco.mk
# Patched sources and layout of metal ECO 1
# ============================================================================

# The frozen design's rtl/, model/ and tb/ stay as they are. ECO 1 applies
# its patches to a copy under its build folder, which its synthesis, benches
# and sign-off configuration read.
ECO_SRC     = build/ardrossan16eco1/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED  = rtl model tb tests/bench tests/unit tests/list_loop scripts design.json

$(ECO_SRC)/.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.py tb/* tb/models/*.v tests/bench/* tests/unit/*/* tests/list_loop/* scripts/*) design.json
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@for item in $(ECO_COPIED); do cp -r $$item $(ECO_SRC)/$$item; done
	@ln -s $(CURDIR)/tests/cases $(ECO_SRC)/tests/cases
	@for patch in $(ECO_PATCHES); do \
	    echo "apply $$patch"; \
	    (cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward -s) < $$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.stamp

$(addprefix $(ECO_SRC)/,$(ECO_RTL_NAMES)): $(ECO_SRC)/.stamp ;

# case benches of the patched sources
include eco/bench.mk

# ---------------------------------------------------------------- layout

# The ECO's layout starts from the base's final database, which the base's
# own make call brings up to date first. The patch netlist comes from the
# synthesis rule of the make include, mapped onto the spare masters alone.
# The synthesis of the patched copy comes first too: sign-off compares the
# routed netlist with it, and its SDC is the stage's.
ifneq ($(ECO_BASE),)

ECO_WORK  = $(BUILD)/eco
ECO_EDITS = $(ECO_WORK)/edits.tcl
ECO_TABLE = $(ECO_WORK)/patch.csv

$(ECO_BASE)/final.def $(ECO_BASE)/final.odb $(ECO_BASE)/scan_chains.txt &: FORCE
	@$(MAKE) --no-print-directory CONFIG=ardrossan16 gds

$(ECO_EDITS) $(ECO_TABLE) &: $(ECO_PATCH_NETLIST) eco/map_patch.py eco/bindings.txt $(ECO_BASE)/final.def
	$(PYTHON) eco/map_patch.py --patch $(ECO_PATCH_NETLIST) --def $(ECO_BASE)/final.def \
	    --bindings eco/bindings.txt --edits $(ECO_EDITS) --table $(ECO_TABLE)

$(FLOW_DIR)/final.stamp: $(ECO_EDITS) $(ECO_BASE)/final.odb $(SYNTH_NETLIST) $(SYNTH_SDC) $(LIB_SLOW) $(LIB_FAST) FORCE
	@mkdir -p $(LOGS)
	@$(STAMP) $@ $(BACKEND_COMMON) eco/eco1.tcl $(ECO_EDITS) $(ECO_BASE)/final.odb

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp $(ECO_BASE)/scan_chains.txt
	@echo "stage eco1"
	@ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_EDITS) $(call backend_run,eco/eco1.tcl,eco1)
	@cp $(ECO_BASE)/scan_chains.txt $(FLOW_DIR)/scan_chains.txt
	@grep -E "^(ECO 1|moved|after ECO 1)" $(LOGS)/eco1.log

# ---------------------------------------------------------------- own checks

# The RTL benches and the four-state check read the patched copy, and the
# placement checks the base's, which ECO 1 leaves as it is
CHECK_ROOT   = $(ECO_SRC)
XCHECK_RTL   = $(ECO_SRC)/rtl
PLACED_DEF   = $(ECO_BASE)/5_stitch.def
REPAIRED_DEF = $(ECO_BASE)/6_detail.def
FLOW_SUMMARY = $(ECO_BASE)/reports/summary.txt
SPARE_MAP    = doc/spare_map16eco1.csv

# edge_var runs on the patched copy besides the variance case; its bad case
# is a changed record of edge_var
OWN_CHECKS     += case-bench-edge-var
OWN_CHECKS_BAD += eco-case-bench-bad

own-checks own-checks-bad: $(ECO_SRC)/.stamp

endif

# ---------------------------------------------------------------- patch tables

# The run record's tables of the patch, from the mapping and the ECO stage
ifneq ($(ECO_BASE),)
.PHONY: eco-patch-table
eco-patch-table:
	$(PYTHON) eco/patch_table.py --table $(ECO_TABLE) --nets $(FLOW_DIR)/reports/eco1_nets.txt \
	    --commit $$(git rev-parse --short HEAD) --out runs/eco1_patch.rst
endif
