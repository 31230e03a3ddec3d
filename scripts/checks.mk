# ============================================================================
# checks.mk
# Scan shift, four-state and the project's own sign-off checks
# ============================================================================

CHECKS_SIM_MK ?= tools/checks_sim.mk
include $(CHECKS_SIM_MK)

PYTHON         ?= python3
BUILD          ?= build
FLOW_DIR       ?= $(BUILD)/flow
FLOW_SETTINGS  ?= flow/settings.tcl
CHECK_DIR      ?= $(BUILD)/checks
CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS     ?= tb/models
SCAN_NETLIST   ?= $(FLOW_DIR)/5_stitch.v
SCAN_CHAINS    ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_MARGIN    ?= 64
XCHECK_NETLIST ?= $(SCAN_NETLIST)
XCHECK_RTL     ?= rtl

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --sim "$(SIM_GATE_CMD)" --cell-models $(CELL_MODELS) \
               --models $(SIM_MODELS) --chains $(SCAN_CHAINS) --margin $(SCAN_MARGIN)
XCHECK     = $(PYTHON) scripts/xcheck.py --cell-models $(CELL_MODELS) --models $(SIM_MODELS)

.PHONY: checks scan-shift scan-shift-bad xcheck-rtl xcheck-netlist xcheck-bad

checks: scan-shift scan-shift-bad xcheck-rtl xcheck-netlist xcheck-bad

# ---------------------------------------------------------------- scan shift

scan-shift:
	$(SCAN_SHIFT) --work $(CHECK_DIR)/scan $(SCAN_NETLIST)

# One chain is cut in a copy of the netlist, and the target passes only when
# the check fails on that chain alone.
scan-shift-bad:
	@mkdir -p $(CHECK_DIR)/scan_bad
	@cut=$$(grep -v '^#' tests/cases/scan_bad/cut.txt | head -n 1); chain=$${cut%%:*}; \
	if $(SCAN_SHIFT) --work $(CHECK_DIR)/scan_bad --cut $$cut $(SCAN_NETLIST) \
	        > $(CHECK_DIR)/scan_bad/check.log 2>&1; then \
	    cat $(CHECK_DIR)/scan_bad/check.log; echo "cut chain passed the scan shift check"; exit 1; \
	fi; \
	grep -E "^ +[0-9]+ .* FAIL$$|fault:|FAIL +chain" $(CHECK_DIR)/scan_bad/check.log; \
	failed=$$(grep -cE "^ +[0-9]+ .* FAIL$$" $(CHECK_DIR)/scan_bad/check.log); \
	grep -qE "^ +$$chain +[0-9]+ .* FAIL$$" $(CHECK_DIR)/scan_bad/check.log && [ "$$failed" = 1 ] \
	    || { cat $(CHECK_DIR)/scan_bad/check.log; echo "cut not found on chain $$chain alone"; exit 1; }
	@echo "cut chain rejected as expected"

# ---------------------------------------------------------------- four-state

xcheck-rtl:
	$(XCHECK) --sim "$(SIM_RTL_CMD)" --rtl $(XCHECK_RTL) --work $(CHECK_DIR)/xcheck_rtl

xcheck-netlist:
	$(XCHECK) --sim "$(SIM_GATE_CMD)" --netlist $(XCHECK_NETLIST) --work $(CHECK_DIR)/xcheck_netlist

# Each NAME.sed in the case folder edits NAME.sv in a copy of the RTL. The
# copy must differ from the RTL, and the check must fail on it.
xcheck-bad:
	@rm -rf $(CHECK_DIR)/xcheck_bad && mkdir -p $(CHECK_DIR)/xcheck_bad
	@cp -r $(XCHECK_RTL) $(CHECK_DIR)/xcheck_bad/rtl
	@for script in tests/cases/xcheck_bad/*.sed; do \
	    name=$$(basename $$script .sed); \
	    sed -f $$script $(XCHECK_RTL)/$$name.sv > $(CHECK_DIR)/xcheck_bad/rtl/$$name.sv; \
	    if cmp -s $(XCHECK_RTL)/$$name.sv $(CHECK_DIR)/xcheck_bad/rtl/$$name.sv; then \
	        echo "$$script changed nothing in $$name.sv"; exit 1; fi; \
	    diff $(XCHECK_RTL)/$$name.sv $(CHECK_DIR)/xcheck_bad/rtl/$$name.sv; \
	done; true
	@if $(XCHECK) --sim "$(SIM_RTL_CMD)" --rtl $(CHECK_DIR)/xcheck_bad/rtl --work $(CHECK_DIR)/xcheck_bad \
	        > $(CHECK_DIR)/xcheck_bad/check.log 2>&1; then \
	    cat $(CHECK_DIR)/xcheck_bad/check.log; echo "RTL without reset passed the four-state check"; exit 1; \
	fi
	@grep -E "FAIL" $(CHECK_DIR)/xcheck_bad/check.log
	@grep -q "^XCHECK FAILED" $(CHECK_DIR)/xcheck_bad/check.log
	@echo "missing reset detected as expected"

# ---------------------------------------------------------------- own sign-off checks

# Targets that the sign-off command does not measure, on the routed layout and
# the sign-off run that judged it. Each NAME-bad target feeds its check a bad
# input and passes only when the check fails on it.
OPENROAD       ?= openroad
FINAL_NETLIST  ?= $(FLOW_DIR)/final.v
FINAL_DEF      ?= $(dir $(FINAL_NETLIST))final.def
FINAL_CHAINS   ?= $(dir $(FINAL_NETLIST))scan_chains.txt
PLACED_DEF     ?= $(FLOW_DIR)/5_stitch.def
REPAIRED_DEF   ?= $(FLOW_DIR)/6_detail.def
FLOW_SUMMARY   ?= $(FLOW_DIR)/reports/summary.txt
SIGNOFF_DIR    ?= build/signoff/$(CONFIG)
SLOW_CORNER    ?= SS
CORNERS        ?= SS TT FF
TIMING_DIR     ?= $(CHECK_DIR)/timing
TIMING_THREADS ?= 2
OWN_DIR        ?= $(CHECK_DIR)/own
MBIST_FAULT    ?= u_tree.u_grid.u_bank_s1_q2.u_ram
MBIST_SWAP     ?= 3 12
MBIST_JOBS     ?= 4
MBIST_THREADS  ?= 2
MBIST_TIMEOUT  ?= 300

OWN_CHECKS     = macro-slack slvt utilization clock mbist-netlist scan-shift-final scan-capture xcheck-rtl xcheck-final \
                 list-loop unit-front case-bench
OWN_CHECKS_BAD = macro-slack-bad slvt-bad utilization-bad clock-bad mbist-netlist-bad scan-capture-bad \
                 list-loop-bad unit-front-mutant case-bench-bad case-bench-mutant
TIMING_TABLES  = $(CORNERS:%=$(TIMING_DIR)/%.tsv)
MBIST_NETLIST  = $(PYTHON) scripts/mbist_netlist.py --sim "$(SIM_GATE_CMD)" --cell-models $(CELL_MODELS) \
                   --models $(SIM_MODELS) --fault $(MBIST_FAULT) --jobs $(MBIST_JOBS) --timeout $(MBIST_TIMEOUT)

# bad_case(name, command, pattern): the command must fail and print the pattern
bad_case = mkdir -p $(OWN_DIR); \
    if $(2) > $(OWN_DIR)/$(1).log 2>&1; then \
        cat $(OWN_DIR)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi; \
    grep -E "FAIL" $(OWN_DIR)/$(1).log; \
    grep -qE "$(3)" $(OWN_DIR)/$(1).log || { cat $(OWN_DIR)/$(1).log; echo "$(1): failed for another reason"; exit 1; }; \
    echo "$(1): bad input rejected as expected"

.PHONY: own-checks own-checks-bad timing-sessions macro-slack macro-slack-bad slvt slvt-bad \
        utilization utilization-bad clock clock-bad mbist-netlist mbist-netlist-bad scan-shift-final xcheck-final

# Every check runs, whatever the others give; the table lists each with its time.
# The three corner sessions run side by side at TIMING_THREADS each, so that the
# run stays within 8 threads.
own-checks own-checks-bad:
	@mkdir -p $(OWN_DIR)
	@$(MAKE) --no-print-directory -j 3 timing-sessions > $(OWN_DIR)/timing-sessions.log 2>&1 \
	    || { tail -n 20 $(OWN_DIR)/timing-sessions.log; echo "timing sessions failed"; }
	@status=0; \
	for target in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECKS_BAD)); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target > $(OWN_DIR)/$$target.out 2>&1; then result=pass; \
	    else result=FAIL; status=1; fi; \
	    printf "%-18s %-4s %5d s   %s\n" $$target $$result $$(( $$(date +%s) - start )) $(OWN_DIR)/$$target.out; \
	done; \
	exit $$status

# ---------------------------------------------------------------- timing sessions

timing-sessions: $(TIMING_TABLES)

# The recipe always runs; the script reuses a table whose inputs are unchanged.
# No prerequisite names a flow product, so that a check never restarts the flow.
$(TIMING_DIR)/%.tsv: $(SIGNOFF_DIR)/report.json FORCE
	$(PYTHON) scripts/timing_session.py --signoff $(SIGNOFF_DIR) --corner $* --mode func \
	    --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --openroad $(OPENROAD) --threads $(TIMING_THREADS) --out $@

# Ten worst setup paths at SS and hold paths at FF of every mode, for the
# release record; sign-off's own reports hold five
WORST_COUNT   ?= 10
WORST_DIR     ?= $(CHECK_DIR)/worst
WORST_MODES   ?= func mbist capture shift
WORST_REPORTS  = $(foreach mode,$(WORST_MODES),$(WORST_DIR)/$(mode)/SS.tsv $(WORST_DIR)/$(mode)/FF.tsv)

.PHONY: worst-paths worst-sessions
worst-paths:
	@$(MAKE) --no-print-directory -j 4 worst-sessions
	@for mode in $(WORST_MODES); do for corner in SS FF; do \
	    mkdir -p $(WORST_DIR)/table/$$mode/$$corner; \
	    ln -sf ../../../$$mode/$$corner.setup.rpt $(WORST_DIR)/table/$$mode/$$corner/setup.rpt; \
	    ln -sf ../../../$$mode/$$corner.hold.rpt $(WORST_DIR)/table/$$mode/$$corner/hold.rpt; \
	done; done
	$(PYTHON) scripts/worst_paths.py $(WORST_DIR)/table --count $(WORST_COUNT) | tee $(WORST_DIR)/worst_paths.txt

worst-sessions: $(WORST_REPORTS)

# The new paths of a metal ECO: through its own nets, func at SS and FF
ECO_NETS      ?= eco1_*
NEW_PATHS_DIR ?= $(CHECK_DIR)/new_paths

.PHONY: new-paths
new-paths: $(NEW_PATHS_DIR)/SS.tsv $(NEW_PATHS_DIR)/FF.tsv
	$(PYTHON) scripts/worst_paths.py $(NEW_PATHS_DIR)/table --modes func --count $(WORST_COUNT) | tee $(NEW_PATHS_DIR)/new_paths.txt

$(NEW_PATHS_DIR)/%.tsv: $(SIGNOFF_DIR)/report.json FORCE
	$(PYTHON) scripts/timing_session.py --signoff $(SIGNOFF_DIR) --corner $* --mode func \
	    --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --openroad $(OPENROAD) --threads $(TIMING_THREADS) \
	    --worst $(WORST_COUNT) --through '$(ECO_NETS)' --out $@
	@mkdir -p $(NEW_PATHS_DIR)/table/func/$*
	@ln -sf ../../../$*.setup.rpt $(NEW_PATHS_DIR)/table/func/$*/setup.rpt
	@ln -sf ../../../$*.hold.rpt $(NEW_PATHS_DIR)/table/func/$*/hold.rpt

$(WORST_DIR)/%.tsv: $(SIGNOFF_DIR)/report.json FORCE
	$(PYTHON) scripts/timing_session.py --signoff $(SIGNOFF_DIR) --corner $(notdir $*) --mode $(patsubst %/,%,$(dir $*)) \
	    --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --openroad $(OPENROAD) --threads $(TIMING_THREADS) \
	    --worst $(WORST_COUNT) --out $@

# The ports without a register at their pin: the worst setup path at SS and
# hold path at FF through each, in every mode, from sign-off's parasitics.
# A port with no path in a mode fails the table, since worst_paths.py asks
# for one path each.
PORT_NETS      ?= cand_ready dec_ready mbist_fail*
PORT_DIR       ?= $(CHECK_DIR)/ports
port_name       = $(subst *,,$(1))
PORT_REPORTS    = $(foreach port,$(PORT_NETS),$(foreach mode,$(WORST_MODES),\
                    $(PORT_DIR)/$(call port_name,$(port))/$(mode)/SS.tsv $(PORT_DIR)/$(call port_name,$(port))/$(mode)/FF.tsv))

.PHONY: port-paths port-sessions
port-paths:
	@$(MAKE) --no-print-directory -j 4 port-sessions
	@mkdir -p $(PORT_DIR); rm -f $(PORT_DIR)/port_paths.failed; \
	for port in $(foreach port,$(PORT_NETS),$(call port_name,$(port))); do \
	    for mode in $(WORST_MODES); do for corner in SS FF; do \
	        mkdir -p $(PORT_DIR)/$$port/table/$$mode/$$corner; \
	        ln -sf ../../../$$mode/$$corner.setup.rpt $(PORT_DIR)/$$port/table/$$mode/$$corner/setup.rpt; \
	        ln -sf ../../../$$mode/$$corner.hold.rpt $(PORT_DIR)/$$port/table/$$mode/$$corner/hold.rpt; \
	    done; done; \
	    echo "== $$port"; \
	    $(PYTHON) scripts/worst_paths.py $(PORT_DIR)/$$port/table --count 1 \
	        --modes $$(echo $(WORST_MODES) | tr ' ' ',') || touch $(PORT_DIR)/port_paths.failed; \
	done 2>&1 | tee $(PORT_DIR)/port_paths.txt; \
	test ! -e $(PORT_DIR)/port_paths.failed

port-sessions: $(PORT_REPORTS)

$(PORT_DIR)/%.tsv: $(SIGNOFF_DIR)/report.json FORCE
	$(PYTHON) scripts/timing_session.py --signoff $(SIGNOFF_DIR) --corner $(notdir $*) \
	    --mode $(notdir $(patsubst %/,%,$(dir $*))) \
	    --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --openroad $(OPENROAD) --threads $(TIMING_THREADS) \
	    --worst 1 --through '$(filter $(firstword $(subst /, ,$*))%,$(PORT_NETS))' --out $@

FORCE:

$(SIGNOFF_DIR)/report.json:
	@echo "no sign-off run in $(SIGNOFF_DIR): run sign-off on the routed layout first"; exit 1

# ---------------------------------------------------------------- macro slack

macro-slack: $(TIMING_DIR)/$(SLOW_CORNER).tsv
	$(PYTHON) scripts/check_macro_slack.py --session $< \
	    --signoff-table $(SIGNOFF_DIR)/timing/func/$(SLOW_CORNER)/sta.tsv

# A copy of the table with the first macro output pin at 30 ps
macro-slack-bad: $(TIMING_DIR)/$(SLOW_CORNER).tsv
	@mkdir -p $(OWN_DIR)
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "macro_pin" && $$2 == "output" && !done { $$4 = "0.030000"; done = 1 } { print }' \
	    $< > $(OWN_DIR)/macro_slack_bad.tsv
	@$(call bad_case,macro-slack-bad,$(PYTHON) scripts/check_macro_slack.py --session $(OWN_DIR)/macro_slack_bad.tsv \
	    --signoff-table $(SIGNOFF_DIR)/timing/func/$(SLOW_CORNER)/sta.tsv,pins under 50 ps +1 of)

# ---------------------------------------------------------------- SLVT share

slvt:
	$(PYTHON) scripts/count_cells.py $(FINAL_NETLIST)

# A copy of the netlist with every third logic cell moved to SLVT
slvt-bad:
	@mkdir -p $(OWN_DIR)
	@awk '/^ +[A-Za-z0-9]+_ASAP7_75t_[RL] / && !/ (TAPCELL|FILLER|DECAP)/ { if (++count % 3 == 0) sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ") } { print }' \
	    $(FINAL_NETLIST) > $(OWN_DIR)/slvt_bad.v
	@$(call bad_case,slvt-bad,$(PYTHON) scripts/count_cells.py $(OWN_DIR)/slvt_bad.v,SLVT share .*: FAIL)

# ---------------------------------------------------------------- utilization

utilization:
	$(PYTHON) scripts/check_utilization.py $(FLOW_SETTINGS:%=--settings %) --placed $(PLACED_DEF) \
	    --repaired $(REPAIRED_DEF) --flow-summary $(FLOW_SUMMARY) --routed $(FINAL_DEF) \
	    --signoff-report $(SIGNOFF_DIR)/report.json

utilization-bad:
	@$(call bad_case,utilization-bad,$(PYTHON) scripts/check_utilization.py $(FLOW_SETTINGS:%=--settings %) \
	    --placed tests/cases/utilization_bad/placed.def,FAIL +placed utilization)

# ---------------------------------------------------------------- clock

clock: $(TIMING_TABLES)
	$(PYTHON) scripts/check_clock.py --mode func --signoff-report $(SIGNOFF_DIR)/report.json \
	    $(foreach corner,$(CORNERS),$(corner)=$(TIMING_DIR)/$(corner).tsv)

# A copy of the slow corner's table with the first macro clock pin 60 ps late
clock-bad: $(TIMING_DIR)/$(SLOW_CORNER).tsv
	@mkdir -p $(OWN_DIR)
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "arrival" && $$2 == "macro" && !done { $$4 += 0.060; $$5 += 0.060; done = 1 } { print }' \
	    $< > $(OWN_DIR)/clock_bad.tsv
	@$(call bad_case,clock-bad,$(PYTHON) scripts/check_clock.py --mode func $(SLOW_CORNER)=$(OWN_DIR)/clock_bad.tsv,\
	    FAIL +$(SLOW_CORNER): .* ps from the mean register arrival)

# ---------------------------------------------------------------- self-test on the netlist

# A clean run and one run per macro with its own stuck-at fault. Four runs at
# two simulator threads each peaked at 7.6 cores, against 11.4 for eight runs
# at one thread, because every run also keeps a thread of its own busy (run
# mbist_netlist_all).
mbist-netlist mbist-netlist-bad: SIM_THREADS = $(MBIST_THREADS)

mbist-netlist:
	$(MBIST_NETLIST) --work $(CHECK_DIR)/mbist_netlist $(FINAL_NETLIST)

# Two bad inputs, each of which must fail on its own cause alone. The clean run
# gets the fault of MBIST_FAULT, and then every fault run must still pass. The
# expected map has the two fail bits in MBIST_SWAP exchanged, and then
# exactly those two fault runs must fail on their bit.
MBIST_BAD_DIR = $(CHECK_DIR)/mbist_netlist_bad

mbist-netlist-bad:
	@$(call bad_case,mbist-netlist-bad-clean,$(MBIST_NETLIST) --plant-in-clean --work $(MBIST_BAD_DIR)/clean \
	    $(FINAL_NETLIST),FAIL +clean run: bench: cycle [0-9]+: mbist_fail=[0-9a-f]+. only 00000 may rise)
	@if grep -E "^ +FAIL +u_" $(OWN_DIR)/mbist-netlist-bad-clean.log; then \
	    echo "mbist-netlist-bad-clean: fault runs failed too"; exit 1; fi
	@mkdir -p $(MBIST_BAD_DIR)
	@$(MBIST_NETLIST) --write-bit-map $(MBIST_BAD_DIR)/bits.txt
	@awk -v first=$(word 1,$(MBIST_SWAP)) -v second=$(word 2,$(MBIST_SWAP)) \
	    '{ if ($$1 == first) $$1 = second; else if ($$1 == second) $$1 = first; print }' \
	    $(MBIST_BAD_DIR)/bits.txt > $(MBIST_BAD_DIR)/bits_swapped.txt
	@if cmp -s $(MBIST_BAD_DIR)/bits.txt $(MBIST_BAD_DIR)/bits_swapped.txt; then \
	    echo "MBIST_SWAP=$(MBIST_SWAP) changed nothing in the map"; exit 1; fi
	@diff $(MBIST_BAD_DIR)/bits.txt $(MBIST_BAD_DIR)/bits_swapped.txt; true
	@$(call bad_case,mbist-netlist-bad-map,$(MBIST_NETLIST) --bit-map $(MBIST_BAD_DIR)/bits_swapped.txt \
	    --work $(MBIST_BAD_DIR)/map $(FINAL_NETLIST),FAIL +u_[^ ]+: mbist_fail [0-9a-f]+. expected [0-9a-f]+)
	@log=$(OWN_DIR)/mbist-netlist-bad-map.log; \
	for bit in $(MBIST_SWAP); do \
	    macro=$$(awk -v bit=$$bit '$$1 == bit { print $$2 }' $(MBIST_BAD_DIR)/bits.txt); \
	    grep -qE "^ +FAIL +$$macro: mbist_fail" $$log || { echo "no wrong bit reported for $$macro"; exit 1; }; \
	done; \
	[ "$$(grep -cE '^ +FAIL ' $$log)" = 2 ] || { echo "mbist-netlist-bad-map: other runs failed too"; exit 1; }
	@echo "mbist-netlist-bad: broken clean run and wrong fail bits rejected as expected"

# ---------------------------------------------------------------- scan and four-state on the routed netlist

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(FINAL_CHAINS) CHECK_DIR=$(CHECK_DIR)/final

xcheck-final:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST) CHECK_DIR=$(CHECK_DIR)/final

# ---------------------------------------------------------------- scan capture

include scripts/scan_capture.mk

# ---------------------------------------------------------------- documents

# Every committed reStructuredText document parses without a warning. The bad
# case is a copy of a table whose cell overruns its column.
DOCS ?= $(shell git ls-files '*.rst' 2>/dev/null)

.PHONY: docs-check docs-check-bad

docs-check:
	$(PYTHON) scripts/check_docs.py $(DOCS)

docs-check-bad:
	@mkdir -p build/checks/docs_bad
	@printf '%s\n' 'Table' '=====' '' '=====  =====' 'Key    Value' '=====  =====' 'overrun  x' '=====  =====' > build/checks/docs_bad/table.rst
	@if $(PYTHON) scripts/check_docs.py build/checks/docs_bad/table.rst; then echo "a malformed table passed"; exit 1; fi
	@echo "malformed table rejected as expected"
