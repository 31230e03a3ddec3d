# ============================================================================
# mutant_proofs.mk
# Equivalence proofs of surviving mutants against the RTL
# ============================================================================

# Each NAME.patch in the case folder is applied to a copy of the RTL, and the
# copy is proved equal to the RTL at the ports from reset. The control is the
# copy without a patch, which checks the preparation of the candidate side.
# Both designs sit in the harness, which passes on only the reset and MBIST
# sequences that the interface allows.
MUTANT_CASES       ?= tests/cases/mutants
MUTANT_DIR         ?= $(BUILD)/checks/mutants
MUTANTS            ?= current_read_reset builder_gate2_enable bist_west_stage0
MUTANT_BAD         ?= mvlist_clamp_high
MUTANT_THREADS     ?= 4
MUTANT_PARALLEL    ?= 2
MUTANT_WALL_S      ?= 1800
MUTANT_RSS_GB      ?= 20
MUTANT_HOLDS       ?= scan_en=0
MUTANT_HARNESS     ?= $(MUTANT_CASES)/legal_inputs.sv
MUTANT_HARNESS_TOP ?= ardrossan_legal
YOSYS              ?= yosys

MUTANT_PROOF = $(PYTHON) tools/eqcheck/mutant_proof.py --top $(TOP) --rtl "$(RTL_FILES)" \
                 $(if $(MUTANT_HARNESS),--harness $(MUTANT_HARNESS) --harness-top $(MUTANT_HARNESS_TOP)) \
                 --libs "$(LIB_SLOW)" --reset $(EQ_RESET) --reset-cycles $(EQ_RESET_CYCLES) \
                 $(MUTANT_HOLDS:%=--hold %) --threads $(MUTANT_THREADS) --wall $(MUTANT_WALL_S) \
                 --rss-gb $(MUTANT_RSS_GB) --gatesyn $(GATESYN) --checker $(EQCHECK) --yosys $(YOSYS)

MUTANT_RUNS = control $(MUTANTS)

.PHONY: mutant-proofs mutant-proofs-bad $(MUTANT_RUNS:%=mutant-proof-%)

# Every proof runs, whatever the others give, and the table closes the run.
mutant-proofs: $(LIB_SLOW) $(MUTANT_HARNESS)
	@mkdir -p $(MUTANT_DIR)
	@rm -f $(MUTANT_RUNS:%=$(MUTANT_DIR)/%.result)
	@$(MAKE) --no-print-directory -k -j $(MUTANT_PARALLEL) $(MUTANT_RUNS:%=mutant-proof-%); \
	status=0; \
	for run in $(MUTANT_RUNS); do \
	    if [ -s $(MUTANT_DIR)/$$run.result ]; then cat $(MUTANT_DIR)/$$run.result; \
	    else echo "MUTANT PROOF $$run: no result, log in $(MUTANT_DIR)/$$run.log"; status=1; fi; \
	    grep -q ": equivalent (exit 0)" $(MUTANT_DIR)/$$run.result 2>/dev/null || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "MUTANT PROOFS PASSED"; else echo "MUTANT PROOFS FAILED"; fi; \
	exit $$status

mutant-proof-control: $(LIB_SLOW) $(MUTANT_HARNESS)
	@mkdir -p $(MUTANT_DIR)
	@$(MUTANT_PROOF) --control $(MUTANT_DIR)/control > $(MUTANT_DIR)/control.log 2>&1; \
	status=$$?; tail -n 1 $(MUTANT_DIR)/control.log | grep "^MUTANT PROOF" > $(MUTANT_DIR)/control.result; \
	exit $$status

$(MUTANTS:%=mutant-proof-%): mutant-proof-%: $(MUTANT_CASES)/%.patch $(LIB_SLOW) $(MUTANT_HARNESS)
	@mkdir -p $(MUTANT_DIR)
	@$(MUTANT_PROOF) $< $(MUTANT_DIR)/$* > $(MUTANT_DIR)/$*.log 2>&1; \
	status=$$?; tail -n 1 $(MUTANT_DIR)/$*.log | grep "^MUTANT PROOF" > $(MUTANT_DIR)/$*.result; \
	exit $$status

# The bad mutant changes a port, so the proof must end in a difference: a
# time-out, a refusal or a crash does not count.
mutant-proofs-bad: $(MUTANT_CASES)/$(MUTANT_BAD).patch $(LIB_SLOW) $(MUTANT_HARNESS)
	@mkdir -p $(MUTANT_DIR)
	@if $(MUTANT_PROOF) $< $(MUTANT_DIR)/$(MUTANT_BAD) > $(MUTANT_DIR)/$(MUTANT_BAD).log 2>&1; then \
	    cat $(MUTANT_DIR)/$(MUTANT_BAD).log; echo "$(MUTANT_BAD): the bad mutant passed the proof"; exit 1; \
	fi
	@grep "^MUTANT PROOF" $(MUTANT_DIR)/$(MUTANT_BAD).log
	@grep -q "^MUTANT PROOF $(MUTANT_BAD): not equivalent (exit 1)" $(MUTANT_DIR)/$(MUTANT_BAD).log \
	    && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(MUTANT_DIR)/$(MUTANT_BAD)/eqcheck.out \
	    || { tail -n 20 $(MUTANT_DIR)/$(MUTANT_BAD).log; echo "$(MUTANT_BAD): failed for another reason"; exit 1; }
	@echo "$(MUTANT_BAD): bad mutant rejected as expected"
