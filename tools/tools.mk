# ============================================================================
# tools.mk
# Tool settings and rules for synthesis and equivalence
# ============================================================================

TOP     ?= ardrossan
RESET   ?= rst_n
BUILD   ?= build
THREADS ?= 8
PYTHON  ?= python3

# tool commands, for rules here and in the Makefile
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# the layout tool under the name that the Makefile and flow fragments use
PNR     ?= $(LAYPNR)

# ---------------------------------------------------------------- kit libraries

# The kit ships most Liberty files compressed; the tools get plain copies
# under $(LIB_DIR), made at run time and never committed.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR     := $(BUILD)/lib

# Flops and clock gates are RVT; the logic may take further thresholds.
# Synthesis maps onto SYNTH_VTS, and the layout's repairs may also use the
# rest of LOGIC_VTS.
LOGIC_VTS   ?= RVT LVT
SYNTH_VTS   ?= $(LOGIC_VTS)
LOGIC_GROUPS = AO:211120 OA:211120 SIMPLE:211120 INVBUF:220122
MACROS       = fakeram_256x128 fakeram_256x64 fakeram7_256x32

lib_group    = $(word 1,$(subst :, ,$(1)))
lib_date     = $(word 2,$(subst :, ,$(1)))
logic_libs   = $(foreach vt,$(or $(2),$(LOGIC_VTS)),$(foreach group,$(LOGIC_GROUPS),\
                 $(LIB_DIR)/asap7sc7p5t_$(call lib_group,$(group))_$(vt)_$(1)_nldm_$(call lib_date,$(group)).lib))
sequence_lib = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
MACRO_LIBS   = $(MACROS:%=$(KIT_LIB_DIR)/%.lib)

# The first file sets the units (ps, fF); macros come last.
LIB_SLOW    = $(call sequence_lib,SS) $(call logic_libs,SS) $(MACRO_LIBS)
LIB_TYPICAL = $(call sequence_lib,TT) $(call logic_libs,TT) $(MACRO_LIBS)
LIB_FAST    = $(call sequence_lib,FF) $(call logic_libs,FF) $(MACRO_LIBS)
LIB_SYNTH   = $(call sequence_lib,SS) $(call logic_libs,SS,$(SYNTH_VTS)) $(MACRO_LIBS)

# The kit's own list, then every flop without a scan twin and the latches.
KIT_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_DONT_USE = $(KIT_DONT_USE) DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

.PHONY: libs
libs: $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST)

# ---------------------------------------------------------------- synthesis

RTL_FILES ?= rtl/ardrossan_pkg.sv $(filter-out rtl/ardrossan_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE  ?= constraints/ardrossan.sdc
SYNTH_DIR ?= $(BUILD)/synth

SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     = $(SYNTH_DIR)/$(TOP).sdc
SYNTH_LOG     = $(SYNTH_DIR)/synth.log

# Synthesis is redone when the content of an input changes, not its date:
# the patched copies of the sources are rewritten whenever a file that they
# copy is touched. The stamp holds the inputs' hash and changes only with it.
STAMP ?= $(PYTHON) scripts/stamp.py
SYNTH_STAMP = $(SYNTH_DIR)/synth.stamp

$(SYNTH_STAMP): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(LIB_SYNTH) FORCE
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(LIB_SYNTH)

# The SDC is copied as it stands: without a mode variable it gives the merged
# mode, which the layout flow times too.
$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	env -u SIGNOFF_MODE -u SDC_MODE \
	  SYNTH_TOP=$(TOP) SYNTH_RESET=$(RESET) SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(LIB_SYNTH)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SDC_FILE) SYNTH_OUT=$(SYNTH_DIR) \
	  SYNTH_THREADS=$(THREADS) SYNTH_DEFINES="$(RTL_DEFINES)" \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_LOG) 2>&1 || { tail -n 40 $(SYNTH_LOG); exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_LOG) || true
	cp $(SDC_FILE) $(SYNTH_SDC)

.PHONY: synth cells-synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

cells-synth: $(SYNTH_NETLIST) $(LIB_SLOW)
	$(PYTHON) scripts/count_cells.py --liberty $(filter %.lib,$(LIB_SLOW)) -- $(SYNTH_NETLIST)

# ---------------------------------------------------------------- equivalence

# Each job runs in its own real folder, with its inputs one level below.
EQ_DIR          ?= $(BUILD)/equiv
PLACED_NETLIST  ?= $(BUILD)/flow/5_stitch.v
EQ_WALL_S       ?= 3600
EQ_RESET        ?= $(RESET)=0
EQ_RESET_CYCLES ?= 8
EQ_JOB           = $(PYTHON) tools/eqcheck/make_job.py --top $(TOP) --threads $(THREADS) \
                     --wall $(EQ_WALL_S) --reset $(EQ_RESET) --reset-cycles $(EQ_RESET_CYCLES) \
                     --libs "$(LIB_SLOW)" --rtl "$(RTL_FILES)" $(RTL_DEFINES:%=--define %)

.PHONY: equiv-synth equiv-placed
equiv-synth: $(SYNTH_NETLIST) $(LIB_SLOW)
	$(EQ_JOB) --stages $(SYNTH_DIR)/stages $(SYNTH_NETLIST) $(EQ_DIR)/synth
	cd "$$(realpath $(EQ_DIR)/synth)" && $(EQCHECK) --config job.yaml

# The placed netlist carries the stitched chains: scan_en is held at 0 and the
# scan outputs are compared in no netlist.
equiv-placed: $(PLACED_NETLIST) $(LIB_SLOW)
	$(EQ_JOB) --scan --stages $(SYNTH_DIR)/stages $(PLACED_NETLIST) $(EQ_DIR)/placed
	cd "$$(realpath $(EQ_DIR)/placed)" && $(EQCHECK) --config job.yaml

# ---------------------------------------------------------------- ECO patch

# The logic of a metal ECO is synthesized onto the spare cells' masters
# alone: every other cell of the RVT libraries is dont-use. The flop maps
# onto the spare scan flop of the same function.
ECO_PATCH_RTL     ?= eco/patch_logic.sv
ECO_PATCH_TOP     ?= eco1_patch
ECO_PATCH_NETLIST ?= $(BUILD)/eco/patch.v
ECO_SPARE_MASTERS ?= NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 AO22x1 BUFx2 DFFHQNx1
ECO_PATCH_LIBS     = $(call sequence_lib,SS) $(filter %_RVT_SS_nldm_211120.lib %_RVT_SS_nldm_220122.lib,$(call logic_libs,SS))
eco_empty         :=
eco_space         := $(eco_empty) $(eco_empty)

$(ECO_PATCH_NETLIST): $(ECO_PATCH_RTL) $(ECO_PATCH_LIBS) tools/tools.mk
	@mkdir -p $(@D)
	@dont_use=$$(grep -ho '^ *cell *( *"*[A-Za-z0-9_]*' $(ECO_PATCH_LIBS) | sed 's/.*( *"*//' | sort -u \
	    | grep -vxE '($(subst $(eco_space),|,$(strip $(ECO_SPARE_MASTERS))))_ASAP7_75t_R' | sed 's/^/--dont-use /'); \
	$(GATESYN) --top $(ECO_PATCH_TOP) $(ECO_PATCH_LIBS:%=--lib %) $$dont_use --same-polarity --period 1000 \
	    --threads 1 -o $@ $(ECO_PATCH_RTL) > $(@D)/patch_synth.log 2>&1 || { tail -n 20 $(@D)/patch_synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/patch_synth.log
