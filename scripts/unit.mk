# ============================================================================
# unit.mk
# Unit and case benches at the configuration's lane count
# ============================================================================

UNIT_LANES      = $(if $(findstring ARDROSSAN_LANES=16,$(RTL_DEFINES)),16,8)
UNIT_MUTANT     ?= tests/cases/mutants/lane_sum_bit6.patch
UNIT_MUTANT_DIR  = $(CHECK_DIR)/unit_mutant

# The RTL benches run in CHECK_ROOT, a tree with rtl/, tb/ and tests/: the
# repository, or the patched copy of an ECO
CHECK_ROOT      ?= .

.PHONY: unit-front unit-front-mutant case-bench case-bench-bad case-bench-mutant case-bench-edge-var

unit-front:
	cd $(CHECK_ROOT) && sh tests/unit/front/run.sh $(UNIT_LANES)

# The bench runs on a patched copy of the RTL and must fail on its statistics
unit-front-mutant:
	@rm -rf $(UNIT_MUTANT_DIR) && mkdir -p $(UNIT_MUTANT_DIR)/tests/unit $(UNIT_MUTANT_DIR)/tb
	@cp -r rtl $(UNIT_MUTANT_DIR)/rtl && cp -r tb/models $(UNIT_MUTANT_DIR)/tb/models
	@cp -r tests/unit/front $(UNIT_MUTANT_DIR)/tests/unit/front
	@cd $(UNIT_MUTANT_DIR) && patch -s -p0 < $(CURDIR)/$(UNIT_MUTANT)
	@$(call bad_case,unit-front-mutant,sh -c 'cd $(UNIT_MUTANT_DIR) && sh tests/unit/front/run.sh $(UNIT_LANES)',\
	    FAIL front unit bench: .* bad statistics)

# The variance case through the case testbench. The bad case changes the
# lowest bit of one expected record in a copy of the case, and the mutant
# case runs the bench on a patched copy of the RTL.
CASE_BENCH_BAD_DIR    = $(CHECK_DIR)/case_bench_bad
CASE_BENCH_MUTANT_DIR = $(CHECK_DIR)/case_bench_mutant

case-bench case-bench-bad case-bench-mutant: SIM_THREADS = 2

case-bench:
	cd $(CHECK_ROOT) && sh tests/bench/run.sh $(UNIT_LANES) variance "$(SIM_RTL_CMD)"

# The case of ECO 1, on a patched copy that carries CONTROL
case-bench-edge-var: SIM_THREADS = 2
case-bench-edge-var:
	cd $(CHECK_ROOT) && sh tests/bench/run.sh $(UNIT_LANES) edge_var "$(SIM_RTL_CMD)"

case-bench-bad:
	@rm -rf $(CASE_BENCH_BAD_DIR) && mkdir -p $(CASE_BENCH_BAD_DIR)/tests/cases
	@cp -r tests/cases/variance $(CASE_BENCH_BAD_DIR)/tests/cases/variance
	@$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().split(); \
	    lines[22] = "%016x" % (int(lines[22], 16) ^ 1); open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	    tests/cases/variance/dec.hex $(CASE_BENCH_BAD_DIR)/tests/cases/variance/dec.hex
	@! cmp -s tests/cases/variance/dec.hex $(CASE_BENCH_BAD_DIR)/tests/cases/variance/dec.hex
	@$(call bad_case,case-bench-bad,sh tests/bench/run.sh $(UNIT_LANES) variance "$(SIM_RTL_CMD)" $(CASE_BENCH_BAD_DIR),BENCH FAIL case variance: decision record 22 )

case-bench-mutant:
	@rm -rf $(CASE_BENCH_MUTANT_DIR) && mkdir -p $(CASE_BENCH_MUTANT_DIR)/tests/cases $(CASE_BENCH_MUTANT_DIR)/tb
	@cp -r rtl design.json $(CASE_BENCH_MUTANT_DIR)/ && cp -r tb/models $(CASE_BENCH_MUTANT_DIR)/tb/models
	@cp -r tests/bench $(CASE_BENCH_MUTANT_DIR)/tests/bench && cp -r tests/cases/variance $(CASE_BENCH_MUTANT_DIR)/tests/cases/
	@cd $(CASE_BENCH_MUTANT_DIR) && patch -s -p0 < $(CURDIR)/$(UNIT_MUTANT)
	@$(call bad_case,case-bench-mutant,sh -c 'cd $(CASE_BENCH_MUTANT_DIR) && sh tests/bench/run.sh $(UNIT_LANES) variance "$(SIM_RTL_CMD)"',BENCH FAIL case variance)
