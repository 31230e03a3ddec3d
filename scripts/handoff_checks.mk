# ============================================================================
# handoff_checks.mk
# Pin list and GDS checks of the hand-off views
# ============================================================================

PYTHON            ?= python3
BUILD             ?= build
FLOW_DIR          ?= $(BUILD)/flow
TOP               ?= ardrossan
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(BUILD)/checks/handoff
GDS_PYTHON        ?= $(or $(PYTHON_EXE),$(PYTHON))
FINAL_DEF         ?= $(FLOW_DIR)/final.def
HANDOFF_LEF       ?= $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_GDS       ?= $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_KIT       ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_MACROS    ?= $(or $(MACROS),fakeram_256x128 fakeram_256x64 fakeram7_256x32)
# The 16-lane blocks share one MBIST group map; the 1.1 GHz grade and the
# low-row derivative have outlines of their own, so their pins stand in
# lists of their own
GROUP_MAP         ?= $(if $(filter ardrossan16 ardrossan16eco1 ardrossan16_1100 ardrossan16_wide,$(CONFIG)),doc/integration16.rst,doc/integration.rst)
PIN_LIST          ?= $(if $(filter ardrossan16 ardrossan16eco1,$(CONFIG)),doc/pin_list16.rst,$(if $(filter ardrossan16_1100,$(CONFIG)),doc/pin_list16_1100.rst,$(if $(filter ardrossan16_wide,$(CONFIG)),doc/pin_list16_wide.rst,doc/pin_list.rst)))
PIN_LIST_TITLE    ?= $(if $(filter ardrossan16 ardrossan16eco1,$(CONFIG)),Ardrossan-MD pin list at 16 lanes,$(if $(filter ardrossan16_1100,$(CONFIG)),Ardrossan-MD pin list of the 1.1 GHz grade,$(if $(filter ardrossan16_wide,$(CONFIG)),Ardrossan-MD pin list of the low-row derivative)))
PIN_LIST_COMMIT   ?= $(shell git rev-parse --short HEAD)
SDC_MODES          = func mbist capture shift
comma             := ,

.PHONY: pin-list pin-list-bad gds-check gds-check-bad

# No prerequisite names a flow product, so that a check never restarts the
# flow; a missing view fails the script instead.

# ---------------------------------------------------------------- pin list

PIN_LIST_CHECK = $(PYTHON) scripts/pin_list.py $(foreach mode,$(SDC_MODES),--sdc $(mode)=$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
                   --commit $(PIN_LIST_COMMIT)

pin-list:
	$(PIN_LIST_CHECK) --def $(FINAL_DEF) --lef $(HANDOFF_LEF) --out $(PIN_LIST)$(if $(PIN_LIST_TITLE), --title "$(PIN_LIST_TITLE)")

# pin_bad(name, def, lef, pin, pattern): the script must fail on that pin
# alone and print the pattern
pin_bad = mkdir -p $(HANDOFF_CHECK_DIR); \
    if $(PIN_LIST_CHECK) --def $(2) --lef $(3) --out $(HANDOFF_CHECK_DIR)/$(1).rst \
            > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1; then \
        cat $(HANDOFF_CHECK_DIR)/$(1).log; echo "$(1): the bad view passed"; exit 1; fi; \
    grep -E "FAIL" $(HANDOFF_CHECK_DIR)/$(1).log; \
    grep -q "^PIN LIST FAILED" $(HANDOFF_CHECK_DIR)/$(1).log \
        && grep -qE "$(5)" $(HANDOFF_CHECK_DIR)/$(1).log \
        && ! grep -E "^ +FAIL" $(HANDOFF_CHECK_DIR)/$(1).log | grep -vqF "$(4):" \
        || { cat $(HANDOFF_CHECK_DIR)/$(1).log; echo "$(1): failed for another reason"; exit 1; }; \
    echo "$(1): bad view rejected as expected"

# One copy of the DEF has dec_data[0] moved to the west edge, one copy of
# the LEF has clk on M4.
pin-list-bad:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@awk '/^PINS /{ pins = 1 } /^END PINS/{ pins = 0 } \
	    pins && /^ *- dec_data\[0\] /{ found = 1 } \
	    found && /\+ (PLACED|FIXED) \(/{ sub(/\( [0-9-]+ /, "( 42 "); found = 0; moved = 1 } { print } \
	    END { if (!moved) exit 1 }' $(FINAL_DEF) > $(HANDOFF_CHECK_DIR)/pin_bad.def \
	    || { echo "dec_data[0] not found in $(FINAL_DEF)"; exit 1; }
	@$(call pin_bad,pin_bad_def,$(HANDOFF_CHECK_DIR)/pin_bad.def,$(HANDOFF_LEF),dec_data[0],\
	    dec_data\[0\]: on west edge$(comma) but the decision interface belongs on the east edge)
	@awk '/^ *PIN clk$$/{ found = 1 } found && /LAYER M5/{ sub(/M5/, "M4"); found = 0; changed = 1 } { print } \
	    END { if (!changed) exit 1 }' $(HANDOFF_LEF) > $(HANDOFF_CHECK_DIR)/pin_bad.lef \
	    || { echo "clk not found in $(HANDOFF_LEF)"; exit 1; }
	@$(call pin_bad,pin_bad_lef,$(FINAL_DEF),$(HANDOFF_CHECK_DIR)/pin_bad.lef,clk,\
	    clk: layer M4 in the LEF$(comma) M5 in the DEF)
	@rm -f $(HANDOFF_CHECK_DIR)/pin_bad.def

# ---------------------------------------------------------------- GDS

GDS_CHECK = $(GDS_PYTHON) scripts/check_gds.py --top $(TOP) --lef $(HANDOFF_LEF) --def $(FINAL_DEF) \
              --technology $(HANDOFF_KIT)/KLayout/asap7.lyt --layer-names $(HANDOFF_KIT)/KLayout/asap7.lyp \
              $(HANDOFF_MACROS:%=--macro-lef $(HANDOFF_KIT)/lef/%.lef)

gds-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(GDS_CHECK) --gds $(HANDOFF_GDS) --group-map $(GROUP_MAP) --table-out $(HANDOFF_CHECK_DIR)/gds_merge.rst

# gds_bad(name, gds, map, pattern): the check must fail, every failure
# matching the pattern
gds_bad = mkdir -p $(HANDOFF_CHECK_DIR); \
    if $(GDS_CHECK) --gds $(2) --group-map $(3) > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1; then \
        cat $(HANDOFF_CHECK_DIR)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi; \
    grep -E "FAIL" $(HANDOFF_CHECK_DIR)/$(1).log; \
    grep -q "^GDS CHECK FAILED" $(HANDOFF_CHECK_DIR)/$(1).log \
        && grep -qE "$(4)" $(HANDOFF_CHECK_DIR)/$(1).log \
        && ! grep -E "^ +FAIL" $(HANDOFF_CHECK_DIR)/$(1).log | grep -vqE "$(4)" \
        || { cat $(HANDOFF_CHECK_DIR)/$(1).log; echo "$(1): failed for another reason"; exit 1; }; \
    echo "$(1): bad input rejected as expected"

# One copy of the group map gives the MV cost table the wrong macro, one copy
# of the GDS has the mbist_done label renamed.
gds-check-bad:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@sed '/u_context\.u_rate\.u_table/s/fakeram7_256x32/fakeram_256x64 /' $(GROUP_MAP) > $(HANDOFF_CHECK_DIR)/group_map_bad.rst
	@! cmp -s $(GROUP_MAP) $(HANDOFF_CHECK_DIR)/group_map_bad.rst || { echo "group map row not changed"; exit 1; }
	@$(call gds_bad,gds_bad_map,$(HANDOFF_GDS),$(HANDOFF_CHECK_DIR)/group_map_bad.rst,\
	    bit 12: u_context.u_rate.u_table.u_ram is fakeram7_256x32 in the DEF$(comma) fakeram_256x64 in the group map)
	@$(GDS_PYTHON) tests/cases/gds_check_bad/rename_label.py $(HANDOFF_GDS) $(HANDOFF_CHECK_DIR)/label_bad.gds \
	    mbist_done mbist_finished
	@$(call gds_bad,gds_bad_label,$(HANDOFF_CHECK_DIR)/label_bad.gds,$(GROUP_MAP),\
	    pin mbist_done of the LEF abstract has no label|label mbist_finished .* names no pin)
	@rm -f $(HANDOFF_CHECK_DIR)/label_bad.gds
