# ============================================================================
# backend.mk
# Clock tree to GDS and hand-off views
# ============================================================================

FLOW_DIR     ?= build/flow
FLOW_SDC     ?= $(SYNTH_SDC)
STAMP        ?= $(PYTHON) scripts/stamp.py
LOGS         ?= $(FLOW_DIR)/logs
PICTURE      ?= doc/layout.png
HANDOFF_DIR   = $(BUILD)/handoff
GDS_PYTHON   ?= $(or $(PYTHON_EXE),$(PYTHON))

# Repairs from the tree on time SS and FF together; views add TT
export FLOW_LIBERTY_FAST    = $(LIB_FAST)
export FLOW_LIBERTY_TYPICAL = $(LIB_TYPICAL)
export HANDOFF_DIR

KIT_DIR        = $(FLOW_HOME)/platforms/asap7
BACKEND_COMMON = flow/settings.tcl $(FLOW_SETTINGS_SOURCED) $(FLOW_SETTINGS_VARIANT) flow/settings_backend.tcl flow/run.tcl $(FLOW_SDC)

backend_run = FLOW_SCRIPT=$(1) $(PNR) flow/run.tcl < /dev/null > $(LOGS)/$(2).log 2>&1 \
    || { tail -n 30 $(LOGS)/$(2).log; echo "$(2) failed, log in $(LOGS)/$(2).log"; exit 1; }

.PHONY: cts route eco finish gds handoff picture-routed FORCE

cts:            $(FLOW_DIR)/7_cts.odb
route:          $(FLOW_DIR)/9_route.odb
eco:            $(FLOW_DIR)/10_eco.odb
finish:         $(FLOW_DIR)/final.odb
gds:            $(FLOW_DIR)/final.gds
picture-routed: $(FLOW_DIR)/picture_routed.stamp

# ---------------------------------------------------------------- stages

# checkpoint, script, previous checkpoint; each reruns only when the content
# of its inputs changes
define backend_stage
$(FLOW_DIR)/$(1).stamp: $(3) FORCE
	@mkdir -p $(LOGS)
	@$(STAMP) $$@ $(BACKEND_COMMON) flow/$(2).tcl $(3)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@echo "stage $(2)"
	@$$(call backend_run,flow/$(2).tcl,$(2))
endef

# A metal ECO's layout starts from its base's final database (eco/eco.mk)
ifeq ($(ECO_BASE),)
$(eval $(call backend_stage,7_cts,7_cts,$(FLOW_DIR)/6_detail.odb))
$(eval $(call backend_stage,8_route_global,8_route_global,$(FLOW_DIR)/7_cts.odb))
$(eval $(call backend_stage,9_route,9_route_detail,$(FLOW_DIR)/8_route_global.odb))
$(eval $(call backend_stage,10_eco,10_eco,$(FLOW_DIR)/9_route.odb))
$(eval $(call backend_stage,final,11_finish,$(FLOW_DIR)/10_eco.odb))
endif

$(FLOW_DIR)/7_cts.stamp: $(LIB_SLOW) $(LIB_FAST)
$(FLOW_DIR)/9_route.def: $(FLOW_DIR)/9_route.odb ;
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

# ---------------------------------------------------------------- GDS

GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(MACROS:%=$(KIT_DIR)/lef/%.lef)
GDS_CELLS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of the fakeram macros: they stay black boxes
$(FLOW_DIR)/final.gds.stamp: $(FLOW_DIR)/final.def FORCE
	@$(STAMP) $@ scripts/merge_gds.py $(FLOW_DIR)/final.def

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.gds.stamp
	@echo "stream final.gds"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --top $(TOP) \
	    --technology $(KIT_DIR)/KLayout/asap7.lyt $(GDS_LEFS:%=--lef %) $(GDS_CELLS:%=--gds %) \
	    --black-box 'fakeram.*' --out $@ > $(LOGS)/merge_gds.log 2>&1 \
	    || { tail -n 20 $(LOGS)/merge_gds.log; exit 1; }
	@tail -n 1 $(LOGS)/merge_gds.log

# ---------------------------------------------------------------- hand-off views

HANDOFF_MODES   = func mbist capture shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_THREADS ?= 4
HANDOFF_LIB_DIR  = $(HANDOFF_DIR)/work/liberty
HANDOFF_LOGS     = $(HANDOFF_DIR)/work/logs

# The falling clock arc of each clock gate carries a when condition. Where it
# holds (SE or ENA at 1, as test_mode sets in capture and shift), OpenSTA
# takes that arc alone and passes no rising edge, so that every gated
# register would go unclocked. The hand-off is timed with a copy of the kit's
# sequential library without that condition.
GATE_WHEN = /combinational_fall;$$/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}

$(HANDOFF_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '$(GATE_WHEN)' $< > $@.part
	@cmp -s $< $@.part && { echo "no clock gate condition in $<"; exit 1; } || mv $@.part $@

handoff_libs = $(patsubst $(KIT_LIB_DIR)/%,$(HANDOFF_LIB_DIR)/%,$(filter $(call sequence_lib,$(1)),$(2))) \
               $(filter-out $(call sequence_lib,$(1)),$(2))
HANDOFF_LIB_SLOW    = $(call handoff_libs,SS,$(LIB_SLOW))
HANDOFF_LIB_TYPICAL = $(call handoff_libs,TT,$(LIB_TYPICAL))
HANDOFF_LIB_FAST    = $(call handoff_libs,FF,$(LIB_FAST))

handoff_session = HANDOFF_SDC=$(SDC_FILE) HANDOFF_THREADS=$(HANDOFF_THREADS) \
    FLOW_LIBERTY="$(HANDOFF_LIB_SLOW)" FLOW_LIBERTY_TYPICAL="$(HANDOFF_LIB_TYPICAL)" \
    FLOW_LIBERTY_FAST="$(HANDOFF_LIB_FAST)" FLOW_SCRIPT=flow/handoff.tcl $(PNR) flow/run.tcl \
    < /dev/null > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; exit 1; }

$(HANDOFF_DIR)/handoff.stamp: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(LIB_TYPICAL) FORCE
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@$(STAMP) $@ $(BACKEND_COMMON) $(SDC_FILE) flow/handoff.tcl flow/handoff_parasitics.tcl flow/handoff_reference.tcl \
	    $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def

# The reference register of the port budgets, one OpenROAD session for each
# mode and corner. The router's arrivals differ from OpenSTA's by about 0.1 ps,
# enough to pick another register near the mean, whose early and late arrival
# then differ from sign-off's by up to 3 ps.
HANDOFF_REFERENCES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/work/reference_$(mode)_%.txt))
HANDOFF_LIBERTY_slow    = $(HANDOFF_LIB_SLOW)
HANDOFF_LIBERTY_typical = $(HANDOFF_LIB_TYPICAL)
HANDOFF_LIBERTY_fast    = $(HANDOFF_LIB_FAST)

$(HANDOFF_DIR)/work/reference_%.txt:
	@HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$(SDC_FILE) \
	    HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(word 2,$(subst _, ,$*)))" \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/handoff_reference.tcl \
	    < /dev/null > $(HANDOFF_LOGS)/reference_$*.log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/reference_$*.log; exit 1; }
	@grep "^reference" $(HANDOFF_LOGS)/reference_$*.log

# The router's own extraction gave 8% more capacitance than sign-off's and no
# cut resistance, so OpenROAD extracts as sign-off does. The constraints of
# each mode come next, since the views are timed with those of func.
$(HANDOFF_DIR)/ardrossan.lef: $(HANDOFF_DIR)/handoff.stamp $(FLOW_DIR)/final.gds \
        $(HANDOFF_LIB_SLOW) $(HANDOFF_LIB_TYPICAL) $(HANDOFF_LIB_FAST)
	@echo "parasitics"
	@$(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_parasitics.tcl \
	    < /dev/null > $(HANDOFF_LOGS)/parasitics.log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/parasitics.log; exit 1; }
	@rm -f $(HANDOFF_REFERENCES)
	@$(MAKE) --no-print-directory -j $(HANDOFF_THREADS) $(HANDOFF_REFERENCES)
	@for mode in $(HANDOFF_MODES); do \
	    HANDOFF_STEP=constraints HANDOFF_MODE=$$mode $(call handoff_session,constraints_$$mode); \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "views $$corner"; \
	    HANDOFF_STEP=views HANDOFF_CORNER=$$corner $(call handoff_session,views_$$corner); \
	    grep "^worst slack" $(HANDOFF_LOGS)/views_$$corner.log; \
	done
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	@ls $(HANDOFF_DIR)

# ---------------------------------------------------------------- picture

$(FLOW_DIR)/picture_routed.stamp: $(FLOW_DIR)/final.def flow/picture_routed.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture_routed.tcl \
	    > $(LOGS)/picture_routed.log 2>&1 || { tail -n 20 $(LOGS)/picture_routed.log; exit 1; }
	@touch $@
	@ls -l $(PICTURE)

FORCE:

# ---------------------------------------------------------------- hand-off target

# The pin list and the GDS check follow the views, so that make -j keeps the order
handoff: $(HANDOFF_DIR)/ardrossan.lef
	@$(MAKE) --no-print-directory pin-list gds-check

# ---------------------------------------------------------------- power before routing

# Logic power at the workload on a placed or routed DEF, from the activity that
# a sign-off run wrote for that netlist, with wires estimated from placement
POWER_DEF      ?= $(FLOW_DIR)/6_detail.def
POWER_ACTIVITY ?= $(SIGNOFF_DIR)/activity/activity.tcl

.PHONY: power-estimate
power-estimate: $(LIB_TYPICAL)
	@mkdir -p $(LOGS)
	POWER_DEF=$(POWER_DEF) POWER_ACTIVITY=$(POWER_ACTIVITY) $(OPENROAD) -exit -no_init -threads 2 \
	    flow/power_estimate.tcl > $(LOGS)/power_estimate.log 2>&1 || { tail -n 20 $(LOGS)/power_estimate.log; exit 1; }
	@grep -E "^(logic|macro)_power_mw" $(LOGS)/power_estimate.log
