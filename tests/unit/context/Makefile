# ============================================================================
# Makefile
# Context unit testbench build and run
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/context

RTL := $(ROOT)/rtl/ardrossan_pkg.sv \
       $(ROOT)/rtl/clock_gate.sv \
       $(ROOT)/rtl/sram_256x32.sv \
       $(ROOT)/rtl/sram_256x64.sv \
       $(ROOT)/rtl/mv_list_builder.sv \
       $(ROOT)/rtl/rate_estimator.sv \
       $(ROOT)/rtl/context_unit.sv

MODELS := fakeram_256x64.sv fakeram7_256x32.sv ICGx1_ASAP7_75t_R.sv

.PHONY: run lint clean

run: $(BUILD)/sim/Vcontext_unit_tb
	$< | tee $(BUILD)/sim.log
	grep -q "^PASS context_unit_tb" $(BUILD)/sim.log

$(BUILD)/sim/Vcontext_unit_tb: $(RTL) $(MODELS) context_unit_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module context_unit_tb -Mdir $(BUILD)/sim \
	  $(RTL) $(MODELS) context_unit_tb.sv

# Package constants unused by this group and the package field name near
# are waived; everything else in the group must lint clean.
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD $(RTL) $(MODELS) --top-module context_unit
	cd $(BUILD) && yosys -q -p "read_slang $(RTL) $(addprefix $(CURDIR)/,$(MODELS)); hierarchy -top context_unit"

clean:
	rm -rf $(BUILD)
