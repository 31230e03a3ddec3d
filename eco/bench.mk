# ============================================================================
# bench.mk
# Case benches of metal ECO 1 on its patched sources
# ============================================================================

ECO_SRC          ?= build/ardrossan16eco1/src
ECO_LANES         = 16
ECO_CASE          = edge_var
ECO_LOCKED_CASES  = workload stalls config reset edges neighbours
ECO_CASES         = $(ECO_LOCKED_CASES) variance $(ECO_CASE)
ECO_BAD_DIR       = $(CHECK_DIR)/eco_case_bench_bad
ECO_UNGATED_DIR   = $(CHECK_DIR)/eco_case_bench_ungated

# The bad case changes the partition field of the first record of the case
ECO_BAD_RECORD    = 0
ECO_BAD_BIT       = 52

# The late case puts this many writes to an unlisted address before every
# CONTROL write that follows a superblock, which moves the write past that
# superblock's first record
ECO_LATE_WRITES   = 30

.PHONY: eco-case-bench eco-case-bench-bad eco-case-bench-ungated

eco-case-bench eco-case-bench-bad eco-case-bench-ungated: SIM_THREADS = 2
eco-case-bench eco-case-bench-bad eco-case-bench-ungated: RTL_DEFINES = ARDROSSAN_LANES=$(ECO_LANES)

# top-level testbench with plusargs, from a folder of sources
eco_bench_cmd = $(subst {top},ardrossan_tb,$(subst {files},tb/bench.f,$(subst {plusargs},$(1) +period_ns=1.0,$(SIM_RTL_CMD))))

# ---------------------------------------------------------------- case bench

# Every case that the case testbench replays, both seeds each. The capture
# case runs only in the top-level testbench (+test=config).
eco-case-bench: $(ECO_SRC)/.stamp
	@status=0; for name in $(ECO_CASES); do \
	    (cd $(ECO_SRC) && sh tests/bench/run.sh $(ECO_LANES) $$name "$(SIM_RTL_CMD)") || status=1; \
	done; exit $$status

# ---------------------------------------------------------------- bad inputs

# A copy of the case with one bit of one record inverted must fail the case
# bench on that record. A copy whose CONTROL writes come late must fail the
# top-level testbench, which checks that each such write moves while the
# superblock before it is still decided.
eco-case-bench-bad: $(ECO_SRC)/.stamp
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)/record/tests/cases $(ECO_BAD_DIR)/late/tests/cases
	@cp -r tests/cases/$(ECO_CASE) $(ECO_BAD_DIR)/record/tests/cases/$(ECO_CASE)
	@$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().split(); index, bit = int(sys.argv[3]), int(sys.argv[4]); \
	    lines[index] = "%016x" % (int(lines[index], 16) ^ 1 << bit); open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	    tests/cases/$(ECO_CASE)/dec.hex $(ECO_BAD_DIR)/record/tests/cases/$(ECO_CASE)/dec.hex $(ECO_BAD_RECORD) $(ECO_BAD_BIT)
	@! cmp -s tests/cases/$(ECO_CASE)/dec.hex $(ECO_BAD_DIR)/record/tests/cases/$(ECO_CASE)/dec.hex
	@$(call bad_case,eco-case-bench-bad,sh -c 'cd $(ECO_SRC) && sh tests/bench/run.sh $(ECO_LANES) $(ECO_CASE) \
	    "$(SIM_RTL_CMD)" $(CURDIR)/$(ECO_BAD_DIR)/record',BENCH FAIL case $(ECO_CASE): decision record $(ECO_BAD_RECORD) )
	@mkdir -p $(ECO_BAD_DIR)/late/tests/cases/$(ECO_CASE) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_BAD_DIR)/late/
	@cp tests/cases/$(ECO_CASE)/dec.hex tests/cases/$(ECO_CASE)/cand.hex $(ECO_BAD_DIR)/late/tests/cases/$(ECO_CASE)/
	@awk -v late=$(ECO_LATE_WRITES) ' \
	    function hex(text,  i, value) { \
	        for (i = 1; i <= length(text); i++) value = 16 * value + index("0123456789abcdef", substr(text, i, 1)) - 1; \
	        return value } \
	    { if (remaining > 0) { remaining--; after = remaining == 0 } \
	      else { kind = hex(substr($$0, 1, 4)) % 4; \
	             if (kind == 2 && hex(substr($$0, 34, 3)) % 1024 == 6 && after) \
	                 for (i = 0; i < late; i++) printf "0002%032x\n", 5; \
	             after = 0; remaining = kind == 1 ? 3328 : 0 } \
	      print }' tests/cases/$(ECO_CASE)/ingress.hex > $(ECO_BAD_DIR)/late/tests/cases/$(ECO_CASE)/ingress.hex
	@{ printf "%08x\n" $$(wc -l < $(ECO_BAD_DIR)/late/tests/cases/$(ECO_CASE)/ingress.hex); \
	    tail -n 2 tests/cases/$(ECO_CASE)/count.hex; } > $(ECO_BAD_DIR)/late/tests/cases/$(ECO_CASE)/count.hex
	@[ $$(wc -l < $(ECO_BAD_DIR)/late/tests/cases/$(ECO_CASE)/ingress.hex) = \
	    $$(( $$(wc -l < tests/cases/$(ECO_CASE)/ingress.hex) + 2 * $(ECO_LATE_WRITES) )) ] \
	    || { echo "eco-case-bench-bad: the late case does not hold two late CONTROL writes"; exit 1; }
	@$(call bad_case,eco-bench-late-control,sh -c 'cd $(ECO_BAD_DIR)/late && \
	    $(call eco_bench_cmd,+test=$(ECO_CASE))',BENCH FAIL case $(ECO_CASE): 2 of 2 CONTROL writes moved after)

# ---------------------------------------------------------------- gate tied off

# A copy of the patched sources with the CONTROL bit tied to 0 at the
# partition decision must fail the case on its records, while the locked
# cases still pass, capture included.
eco-case-bench-ungated: $(ECO_SRC)/.stamp
	@rm -rf $(ECO_UNGATED_DIR) && mkdir -p $(ECO_UNGATED_DIR)/tests
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(ECO_UNGATED_DIR)/
	@cp -r $(ECO_SRC)/tests/bench $(ECO_UNGATED_DIR)/tests/bench && ln -s $(CURDIR)/tests/cases $(ECO_UNGATED_DIR)/tests/cases
	@sed -i -e '0,/^);/b' -e 's/\bedge_var_off\b/1\x27b0/g' $(ECO_UNGATED_DIR)/rtl/partition_decision.sv
	@tied=$$(diff $(ECO_SRC)/rtl/partition_decision.sv $(ECO_UNGATED_DIR)/rtl/partition_decision.sv | grep -c "^>"); \
	left=$$(grep -c "\bedge_var_off\b" $(ECO_UNGATED_DIR)/rtl/partition_decision.sv); \
	[ "$$tied" -gt 0 ] && [ "$$left" = 1 ] \
	    || { echo "eco-case-bench-ungated: edge_var_off of partition_decision not found as an input that is read"; exit 1; }; \
	echo "edge_var_off tied to 0 on $$tied lines of partition_decision"
	@$(call bad_case,eco-case-bench-ungated,sh -c 'cd $(ECO_UNGATED_DIR) && sh tests/bench/run.sh $(ECO_LANES) $(ECO_CASE) \
	    "$(SIM_RTL_CMD)"',BENCH FAIL case $(ECO_CASE): decision record)
	@for name in $(ECO_LOCKED_CASES); do \
	    (cd $(ECO_UNGATED_DIR) && sh tests/bench/run.sh $(ECO_LANES) $$name "$(SIM_RTL_CMD)") \
	        || { echo "eco-case-bench-ungated: locked case $$name fails without the gate"; exit 1; }; \
	done
	@log=$(ECO_UNGATED_DIR)/config.log; \
	(cd $(ECO_UNGATED_DIR) && $(call eco_bench_cmd,+test=config)) > $$log 2>&1 && grep -q "^BENCH PASS" $$log \
	    && ! grep -q "BENCH FAIL" $$log || { tail -n 5 $$log; echo "eco-case-bench-ungated: config and capture fail without the gate"; exit 1; }
	@echo "pass config and capture cases in the top-level testbench, $(ECO_LANES) lanes"
	@echo "eco-case-bench-ungated: the case fails without the gate, the locked cases pass"
