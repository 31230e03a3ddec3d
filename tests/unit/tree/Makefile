# ============================================================================
# Makefile
# Tree unit testbench build, run and lint
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/tree

RTL := $(ROOT)/rtl/ardrossan_pkg.sv \
       $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/sram_256x32.sv \
       $(ROOT)/rtl/sram_256x64.sv \
       $(ROOT)/rtl/grid_banks.sv \
       $(ROOT)/rtl/variance_check.sv \
       $(ROOT)/rtl/part_builder.sv \
       $(ROOT)/rtl/partition_decision.sv \
       $(ROOT)/rtl/tree_selector.sv \
       $(ROOT)/rtl/decision_egress.sv \
       $(ROOT)/rtl/tree_unit.sv

MODELS := $(ROOT)/tb/models/fakeram_256x64.v \
          $(ROOT)/tb/models/fakeram7_256x32.v \
          $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v

.PHONY: run lint clean

run: $(BUILD)/sim/Vtree_unit_tb
	$< | tee $(BUILD)/sim16.log
	grep -q "^PASS tree_unit_tb" $(BUILD)/sim16.log
	$< +spacing=8 | tee $(BUILD)/sim8.log
	grep -q "^PASS tree_unit_tb" $(BUILD)/sim8.log
	$< +jitter=3 +verilator+seed+7 | tee $(BUILD)/jitter.log
	grep -q "^PASS tree_unit_tb" $(BUILD)/jitter.log

$(BUILD)/sim/Vtree_unit_tb: $(RTL) $(MODELS) tree_unit_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tree_unit_tb -Mdir $(BUILD)/sim \
	  $(RTL) $(MODELS) tree_unit_tb.sv

# The package's list field 'near' matches a C++ word, which is the only
# SYMRSVDWORD warning; unused package parameters are expected in one unit.
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD $(RTL) $(MODELS) --top-module tree_unit
	cd $(BUILD) && yosys -q -p "read_slang $(RTL) $(CURDIR)/cell_stubs.sv; hierarchy -top tree_unit"

clean:
	rm -rf $(BUILD)
