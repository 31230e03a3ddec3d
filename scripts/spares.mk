# ============================================================================
# spares.mk
# Spare cell map and its checks
# ============================================================================

PYTHON           ?= python3
BUILD            ?= build
FLOW_DIR         ?= $(BUILD)/flow
FLOW_SETTINGS    ?= flow/settings.tcl flow/settings16.tcl
SPARE_MAP        ?= doc/spare_map16.csv
SPARE_REACH      ?= 20
SPARE_BAD_DIR    ?= $(BUILD)/checks/spare_bad
SPARE_KIT        ?= $(FLOW_HOME)/platforms/asap7
SPARE_MACROS     ?= $(or $(MACROS),fakeram_256x128 fakeram_256x64 fakeram7_256x32)
SPARE_LEFS        = $(SPARE_KIT)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(SPARE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(SPARE_MACROS:%=$(SPARE_KIT)/lef/%.lef)

# The stitch stage locks the spares once they are legal, so the placed DEF
# must hold every spare exactly where the final one does
SPARE_PLACED_TOLERANCE ?= 0

SPARE_MAP_PY = $(PYTHON) scripts/spare_map.py
SPARE_CHECK  = $(SPARE_MAP_PY) check --map $(SPARE_MAP) --reach $(SPARE_REACH) --lef $(SPARE_LEFS) \
                 --settings $(FLOW_SETTINGS)

.PHONY: spare-map spare-check spare-check-placed spare-check-bad spare-table

# own checks of the 16-lane layouts, which carry spares
ifneq ($(findstring ARDROSSAN_LANES=16,$(RTL_DEFINES)),)
OWN_CHECKS     += spare-check
OWN_CHECKS_BAD += spare-check-bad
endif

# No prerequisite names a flow product, so that a check never restarts the
# flow; a missing DEF or map fails the script instead.

# ---------------------------------------------------------------- map

spare-map:
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	$(SPARE_MAP_PY) write --def $(FLOW_DIR)/final.def --out $(SPARE_MAP) --commit $$commit --lef $(SPARE_LEFS)

spare-table:
	$(SPARE_MAP_PY) table --map $(SPARE_MAP) --out $(BUILD)/spare_map.rst

# ---------------------------------------------------------------- checks

spare-check:
	$(SPARE_CHECK) --def $(FLOW_DIR)/final.def

spare-check-placed:
	$(SPARE_CHECK) --def $(FLOW_DIR)/5_stitch.def --position-tolerance $(SPARE_PLACED_TOLERANCE)

# The cluster nearest a core corner leaves a copy of the final DEF, its nets
# untouched. The check must then fail on both the map and the reach.
spare-check-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@$(SPARE_MAP_PY) drop --def $(FLOW_DIR)/final.def --out $(SPARE_BAD_DIR)/final.def --lef $(SPARE_LEFS)
	@if $(SPARE_CHECK) --def $(SPARE_BAD_DIR)/final.def > $(SPARE_BAD_DIR)/check.log 2>&1; then \
	    cat $(SPARE_BAD_DIR)/check.log; echo "DEF without a corner cluster passed the spare check"; exit 1; \
	fi
	@grep -E "^FAIL|^spare check: farthest" $(SPARE_BAD_DIR)/check.log
	@grep -q "^FAIL map:" $(SPARE_BAD_DIR)/check.log && grep -q "^FAIL reach:" $(SPARE_BAD_DIR)/check.log \
	    && grep -q "^SPARE CHECK FAILED" $(SPARE_BAD_DIR)/check.log \
	    || { cat $(SPARE_BAD_DIR)/check.log; echo "missing cluster not caught by both the map and the reach"; exit 1; }
	@echo "missing corner cluster rejected as expected"

# ---------------------------------------------------------------- hand-off

# The map goes to the integrator with the other views
ifneq ($(findstring ARDROSSAN_LANES=16,$(RTL_DEFINES)),)
handoff: handoff-spare-map
endif

.PHONY: handoff-spare-map
handoff-spare-map:
	@mkdir -p $(HANDOFF_DIR)
	cp $(SPARE_MAP) $(HANDOFF_DIR)/spare_map.csv

# ---------------------------------------------------------------- picture

# Die, macros and spares, the spares that an ECO uses in red
SPARE_PICTURE ?= $(patsubst doc/spare_map%.csv,doc/spares%.png,$(SPARE_MAP))
GDS_PYTHON    ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: spare-picture
spare-picture:
	$(GDS_PYTHON) scripts/spare_picture.py --def $(FLOW_DIR)/final.def --map $(SPARE_MAP) \
	    --lef $(SPARE_MACROS:%=$(SPARE_KIT)/lef/%.lef) --out $(SPARE_PICTURE)
