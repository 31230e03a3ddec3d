# ============================================================================
# checks.mk
# Scan shift and four-state simulation checks
# ============================================================================

CHECKS_SIM_MK ?= tools/checks_sim.mk
include $(CHECKS_SIM_MK)

PYTHON         ?= python3
BUILD          ?= build
CHECK_DIR      ?= $(BUILD)/checks
CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS     ?= tb/models
SCAN_NETLIST   ?= $(BUILD)/flow/5_stitch.v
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
