# ============================================================================
# backend.mk
# Clock tree to GDS and hand-off views
# ============================================================================

FLOW_DIR     ?= build/flow
FLOW_SDC     ?= $(SYNTH_SDC)
STAMP        ?= $(PYTHON) scripts/stamp.py
LOGS         ?= $(FLOW_DIR)/logs
PICTURE      ?= doc/layout.png
HANDOFF_DIR  ?= $(BUILD)/handoff
GDS_PYTHON   ?= $(or $(PYTHON_EXE),$(PYTHON))

# Repairs from the tree on time SS and FF together; views add TT
export FLOW_LIBERTY_FAST    = $(LIB_FAST)
export FLOW_LIBERTY_TYPICAL = $(LIB_TYPICAL)
export HANDOFF_DIR

KIT_DIR        = $(FLOW_HOME)/platforms/asap7
BACKEND_COMMON = flow/settings.tcl flow/settings_backend.tcl flow/run.tcl $(FLOW_SDC)

backend_run = FLOW_SCRIPT=$(1) $(PNR) flow/run.tcl < /dev/null > $(LOGS)/$(2).log 2>&1 \
    || { tail -n 30 $(LOGS)/$(2).log; echo "$(2) failed, log in $(LOGS)/$(2).log"; exit 1; }

.PHONY: cts route eco finish gds handoff picture-routed FORCE

cts:            $(FLOW_DIR)/7_cts.odb
route:          $(FLOW_DIR)/9_route.odb
eco:            $(FLOW_DIR)/10_eco.odb
finish:         $(FLOW_DIR)/final.odb
gds:            $(FLOW_DIR)/final.gds
handoff:        $(HANDOFF_DIR)/ardrossan.lef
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

$(eval $(call backend_stage,7_cts,7_cts,$(FLOW_DIR)/6_detail.odb))
$(eval $(call backend_stage,8_route_global,8_route_global,$(FLOW_DIR)/7_cts.odb))
$(eval $(call backend_stage,9_route,9_route_detail,$(FLOW_DIR)/8_route_global.odb))
$(eval $(call backend_stage,10_eco,10_eco,$(FLOW_DIR)/9_route.odb))
$(eval $(call backend_stage,final,11_finish,$(FLOW_DIR)/10_eco.odb))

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

# One session a corner, so that each timing model holds its own corner alone
$(HANDOFF_DIR)/handoff.stamp: $(FLOW_DIR)/final.odb $(LIB_TYPICAL) FORCE
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	@$(STAMP) $@ $(BACKEND_COMMON) flow/handoff.tcl $(FLOW_DIR)/final.odb

$(HANDOFF_DIR)/ardrossan.lef: $(HANDOFF_DIR)/handoff.stamp $(FLOW_DIR)/final.gds
	@for corner in slow typical fast; do \
	    echo "views $$corner"; \
	    HANDOFF_CORNER=$$corner FLOW_SCRIPT=flow/handoff.tcl $(PNR) flow/run.tcl \
	        < /dev/null > $(LOGS)/handoff_$$corner.log 2>&1 \
	        || { tail -n 30 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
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
