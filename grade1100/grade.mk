# ============================================================================
# grade.mk
# Patched sources of the 1.1 GHz grade
# ============================================================================

# The grade starts from ECO 1's patched copy and applies its own patches on
# top, so that rtl/, model/, tb/ and eco/ stay as they are
GRADE_SRC     = build/ardrossan16_1100/src
GRADE_PATCHES = $(sort $(wildcard grade1100/*.patch))

$(GRADE_SRC)/.stamp: $(ECO_SRC)/.stamp $(GRADE_PATCHES)
	@rm -rf $(GRADE_SRC) && mkdir -p $(dir $(GRADE_SRC))
	@cp -a $(ECO_SRC) $(GRADE_SRC) && rm -f $(GRADE_SRC)/.stamp
	@for patch in $(GRADE_PATCHES); do \
	    echo "apply $$patch"; \
	    (cd $(GRADE_SRC) && patch -p1 --no-backup-if-mismatch --forward -s) < $$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: grade-sources grade-case-bench
grade-sources: $(GRADE_SRC)/.stamp

$(addprefix $(GRADE_SRC)/,$(ECO_RTL_NAMES)): $(GRADE_SRC)/.stamp ;

# ---------------------------------------------------------------- case benches

# Every case of the case testbench on the grade's RTL, both seeds each
grade-case-bench: RTL_DEFINES = ARDROSSAN_LANES=16
grade-case-bench: SIM_THREADS = 2
grade-case-bench: $(GRADE_SRC)/.stamp
	@status=0; for name in $(ECO_CASES); do \
	    (cd $(GRADE_SRC) && sh tests/bench/run.sh 16 $$name "$(SIM_RTL_CMD)") || status=1; \
	done; exit $$status

# ---------------------------------------------------------------- own checks

# The RTL benches and the four-state check read the grade's copy
ifeq ($(CONFIG),ardrossan16_1100)
CHECK_ROOT = $(GRADE_SRC)
XCHECK_RTL = $(GRADE_SRC)/rtl
SPARE_MAP  = doc/spare_map16_1100.csv

# edge_var runs on the grade's copy besides the variance case; its bad case
# is a changed record of edge_var on ECO 1's copy
OWN_CHECKS     += case-bench-edge-var
OWN_CHECKS_BAD += eco-case-bench-bad

own-checks own-checks-bad: $(GRADE_SRC)/.stamp
endif
