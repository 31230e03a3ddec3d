# ============================================================================
# list_loop.mk
# List loop with register writes between superblocks
# ============================================================================

PYTHON               ?= python3
BUILD                ?= build
CHECK_DIR            ?= $(BUILD)/checks
LIST_LOOP_DIR        ?= $(CHECK_DIR)/list_loop
LIST_LOOP_HEADER     ?= 3
LIST_LOOP_WRITES     ?= 33
LIST_LOOP_BAD_WRITES ?= 34
LIST_LOOP_THREADS    ?= 2

CHECK_ROOT           ?= .

LIST_LOOP = $(PYTHON) $(CHECK_ROOT)/scripts/list_loop.py --sim "$(SIM_RTL_CMD)" --header $(LIST_LOOP_HEADER)

.PHONY: list-loop list-loop-bad

list-loop list-loop-bad: SIM_THREADS = $(LIST_LOOP_THREADS)
list-loop-bad: OWN_DIR = $(LIST_LOOP_DIR)

# 33 writes of an unchanged FRAME_SIZE before the fourth header of the
# workload, the most that keep the loop within its limit
list-loop:
	$(LIST_LOOP) --writes $(LIST_LOOP_WRITES) --work $(LIST_LOOP_DIR)/writes_$(LIST_LOOP_WRITES)

# One write more must fail on the loop alone, with the bench still passing.
list-loop-bad:
	@$(call bad_case,list-loop-bad,$(LIST_LOOP) --writes $(LIST_LOOP_BAD_WRITES) \
	    --work $(LIST_LOOP_DIR)/writes_$(LIST_LOOP_BAD_WRITES),FAIL +loop of superblock $(LIST_LOOP_HEADER) is [0-9]+ cycles)
	@log=$(LIST_LOOP_DIR)/list-loop-bad.log; \
	grep -q "^  bench  *BENCH PASS$$" $$log && [ "$$(grep -c '^  FAIL ' $$log)" = 1 ] \
	    || { echo "list-loop-bad: failed for more than the loop"; exit 1; }
