# ============================================================================
# Makefile
# Layout flow from the synthesized netlist to hand-off
# ============================================================================

# ---------------------------------------------------------------- configuration

# CONFIG selects the block: ardrossan (8 lanes, release 1.0), ardrossan16,
# the 16-lane derivative, which builds under build/ardrossan16 with its own
# define, layout settings and picture, ardrossan16eco1, the derivative after
# metal ECO 1 (eco/), or ardrossan16_1100, the 1.1 GHz grade of the
# derivative, built from ECO 1's patched copy in an outline of its own, or
# ardrossan16_wide, the low-row derivative at three to one, built from ECO 1's
# patched copy at 1.0 GHz.
CONFIG ?= ardrossan

# Plain assignments, since a parent make of the other lane count exports
# some of these and its values must not reach this one
ifeq ($(CONFIG),ardrossan)
BUILD                 = build
RTL_DEFINES           =
FLOW_SETTINGS_VARIANT =
PICTURE               = doc/layout.png
FROZEN_DIE            = 276.480x138.240
ECO_BASE              =
else ifeq ($(CONFIG),ardrossan16)
BUILD                 = build/ardrossan16
RTL_DEFINES           = ARDROSSAN_LANES=16
FLOW_SETTINGS_VARIANT = flow/settings16.tcl
PICTURE               = doc/layout16.png
FROZEN_DIE            = 278.100x139.050
ECO_BASE              =
else ifeq ($(CONFIG),ardrossan16eco1)
BUILD                 = build/ardrossan16eco1
RTL_DEFINES           = ARDROSSAN_LANES=16
FLOW_SETTINGS_VARIANT = flow/settings16.tcl
PICTURE               = doc/layout16eco1.png
FROZEN_DIE            = 278.100x139.050
ECO_BASE              = build/ardrossan16/flow
else ifeq ($(CONFIG),ardrossan16_1100)
BUILD                 = build/ardrossan16_1100
RTL_DEFINES           = ARDROSSAN_LANES=16
FLOW_SETTINGS_VARIANT = flow/settings16_1100.tcl
FLOW_SETTINGS_SOURCED = flow/settings16.tcl
PICTURE               = doc/layout16_1100.png
FROZEN_DIE            = 279.720x139.860
ECO_BASE              =
SDC_FILE              = constraints/ardrossan16_1100.sdc
LOGIC_VTS             = RVT LVT SLVT
SYNTH_VTS             = RVT LVT
else ifeq ($(CONFIG),ardrossan16_wide)
BUILD                 = build/ardrossan16_wide
RTL_DEFINES           = ARDROSSAN_LANES=16
FLOW_SETTINGS_VARIANT = flow/settings16_wide.tcl
FLOW_SETTINGS_SOURCED = flow/settings16.tcl
PICTURE               = doc/layout16_wide.png
FROZEN_DIE            = 342.630x114.210
ECO_BASE              =
else
$(error CONFIG is ardrossan, ardrossan16, ardrossan16eco1, ardrossan16_1100 or ardrossan16_wide, not $(CONFIG))
endif

# Metal ECO 1 synthesizes the patched copy of the RTL and starts its layout
# from the routed base
ECO_RTL_NAMES = rtl/ardrossan_pkg.sv $(filter-out rtl/ardrossan_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifneq ($(ECO_BASE),)
RTL_FILES = $(addprefix build/ardrossan16eco1/src/,$(ECO_RTL_NAMES))
endif

# The 1.1 GHz grade synthesizes ECO 1's copy with patches of its own
ifeq ($(CONFIG),ardrossan16_1100)
RTL_FILES = $(addprefix build/ardrossan16_1100/src/,$(ECO_RTL_NAMES))
endif

# The low-row derivative synthesizes ECO 1's copy with any patch of its own
ifeq ($(CONFIG),ardrossan16_wide)
RTL_FILES = $(addprefix build/ardrossan16_wide/src/,$(ECO_RTL_NAMES))
endif

SIGNOFF_CONFIG = signoff/$(CONFIG).toml
SIGNOFF_DIR    = build/signoff/$(CONFIG)
FLOW_SETTINGS  = flow/settings.tcl $(FLOW_SETTINGS_SOURCED) $(FLOW_SETTINGS_VARIANT)
export RTL_DEFINES FLOW_SETTINGS_VARIANT

# Tool commands and the synthesized netlist and SDC
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

.DEFAULT_GOAL := detail

PYTHON       ?= python3
OPENROAD     ?= openroad
FLOW_DIR     = $(BUILD)/flow
FLOW_NETLIST = $(SYNTH_NETLIST)
FLOW_SDC     = $(SYNTH_SDC)
FLOW_LIBERTY = $(LIB_SLOW)
export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_LIBERTY PICTURE

STAMP := $(PYTHON) scripts/stamp.py
LOGS  := $(FLOW_DIR)/logs

# One flow script a call through PNR, the layout tool's command from the make
# include; run.tcl passes a script's failure on as the exit status
layout = { test -n "$(strip $(PNR))" || { echo "no PNR command in $(TOOLS_MK)"; exit 1; }; } \
    && FLOW_SCRIPT=$(1) $(PNR) flow/run.tcl < /dev/null > $(LOGS)/$(basename $(notdir $(1))).log 2>&1

.PHONY: floorplan pdn scan place stitch detail timing ci-flow check-floorplan \
        check-floorplan-bad check-constraints picture clean-flow FORCE

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn:       $(FLOW_DIR)/2_pdn.odb
scan:      $(FLOW_DIR)/3_scan.odb
place:     $(FLOW_DIR)/4_place.odb
stitch:    $(FLOW_DIR)/5_stitch.odb
detail:    $(FLOW_DIR)/6_detail.odb
timing:    $(FLOW_DIR)/reports/summary.txt

# ---------------------------------------------------------------- stages

# A stage runs again only when the content of its script, the settings, the
# SDC or the previous checkpoint changes; each stamp holds their hash.
define stage
$(FLOW_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $(LOGS)
	@$(STAMP) $$@ $(FLOW_SETTINGS) flow/run.tcl flow/$(1).tcl $(FLOW_SDC) $(2)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@echo "stage $(1)"
	@$$(call layout,flow/$(1).tcl) \
	    || { tail -n 30 $(LOGS)/$(1).log; echo "stage $(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
endef

ifeq ($(ECO_BASE),)
$(eval $(call stage,1_floorplan,$(FLOW_NETLIST) $(FLOW_LIBERTY)))
$(eval $(call stage,2_pdn,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_scan,$(FLOW_DIR)/2_pdn.odb))
$(eval $(call stage,4_place,$(FLOW_DIR)/3_scan.odb))
$(eval $(call stage,5_stitch,$(FLOW_DIR)/4_place.odb flow/spares.tcl))
$(eval $(call stage,6_detail,$(FLOW_DIR)/5_stitch.odb))
endif

$(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/reports/floorplan.rpt: $(FLOW_DIR)/1_floorplan.odb ;
$(FLOW_DIR)/5_stitch.def $(FLOW_DIR)/5_stitch.v $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/5_stitch.odb ;
$(FLOW_DIR)/6_detail.def: $(FLOW_DIR)/6_detail.odb ;

# ---------------------------------------------------------------- reports

$(FLOW_DIR)/reports/summary.txt: $(FLOW_DIR)/6_detail.odb flow/report_timing.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	@mkdir -p $(LOGS)
	@$(call layout,flow/report_timing.tcl) \
	    || { tail -n 30 $(LOGS)/report_timing.log; exit 1; }
	@if [ -f scripts/count_cells.py ]; then \
	    $(PYTHON) scripts/count_cells.py --liberty $(filter %.lib,$(FLOW_LIBERTY)) -- $(FLOW_DIR)/6_detail.v | tee $(FLOW_DIR)/reports/count_cells.txt; fi
	@cat $@

# Ten worst func paths of the placed design and the paths of the ports that
# have no register at their pin
.PHONY: trial-report drop-estimate
trial-report: $(FLOW_DIR)/6_detail.odb flow/report_trial.tcl
	@$(call layout,flow/report_trial.tcl) || { tail -n 30 $(LOGS)/report_trial.log; exit 1; }
	@grep -E "slack|^Endpoint" $(FLOW_DIR)/reports/trial_worst_func.rpt | paste - - | head -n 10
	@cat $(FLOW_DIR)/reports/trial_ports_func.rpt

# Static drop before routing, on the power grid of the floorplan (taps carry
# the logic) or on the placed design: DROP_STAGE is pdn or stitch
DROP_STAGE ?= stitch
drop-estimate: $(FLOW_DIR)/$(if $(filter pdn,$(DROP_STAGE)),2_pdn,5_stitch).odb flow/drop_estimate.tcl
	@export DROP_DB=$< DROP_STAGE=$(DROP_STAGE); $(call layout,flow/drop_estimate.tcl) \
	    || { tail -n 30 $(LOGS)/drop_estimate.log; exit 1; }
	@grep -E "feed points|^load|Worstcase IR drop|Percentage drop" $(LOGS)/drop_estimate.log

# Slack into and out of every register pipe that crosses the block
.PHONY: crossing-report
crossing-report: $(FLOW_DIR)/6_detail.odb flow/report_crossings.tcl
	@$(call layout,flow/report_crossings.tcl) || { tail -n 30 $(LOGS)/report_crossings.log; exit 1; }
	@cat $(FLOW_DIR)/reports/crossings_func.rpt

# Where each unit's cells landed in the final placement: x span and area in
# the west strip, channels, east strip and band (scripts/unit_areas.py)
UNIT_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
.PHONY: unit-placement
unit-placement:
	@mkdir -p $(FLOW_DIR)/reports
	$(PYTHON) scripts/unit_areas.py --placement --def $(FLOW_DIR)/final.def \
	    $(foreach vt,R L SL,--lef $(UNIT_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,--macro-lef $(UNIT_KIT_LEF)/$(macro).lef) \
	    > $(FLOW_DIR)/reports/unit_placement.txt
	@cat $(FLOW_DIR)/reports/unit_placement.txt

# M7 tracks that the supply straps leave free over the block, and the share
# of M7 track length that the block's own signal wires take
.PHONY: m7-tracks
m7-tracks:
	$(PYTHON) scripts/m7_tracks.py --def $(FLOW_DIR)/final.def

check-constraints: $(FLOW_DIR)/6_detail.odb
	@$(call layout,flow/check_constraints.tcl) \
	    || { grep -E "^(ERROR|FAIL|Warning)" $(LOGS)/check_constraints.log; exit 1; }
	@tail -n 1 $(LOGS)/check_constraints.log

# Checked on the legalized, stitched placement: after scan insertion and
# before timing repair and the clock tree
check-floorplan: $(FLOW_DIR)/5_stitch.def $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/reports/floorplan.rpt
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/5_stitch.def \
	    $(FLOW_SETTINGS:%=--settings %) --chains $(FLOW_DIR)/scan_chains.txt --die $(FROZEN_DIE) \
	    --plan $(FLOW_DIR)/reports/floorplan.rpt

# The bad cases must be caught: the check's failure is this target's success.
# Each rule of the wide cases must report its own FAIL, so that a rule that
# stops failing is noticed even while the others still fail.
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	        --settings tests/cases/floorplan_bad/settings.tcl > $(FLOW_DIR)/floorplan_bad.log 2>&1; then \
	    cat $(FLOW_DIR)/floorplan_bad.log; echo "bad floorplan passed the check"; exit 1; \
	fi
	@grep -E "^ *FAIL" $(FLOW_DIR)/floorplan_bad.log
	@grep -q "FLOORPLAN CHECK FAILED" $(FLOW_DIR)/floorplan_bad.log
	@echo "bad floorplan rejected as expected"
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad_wide/placed.def \
	        --settings tests/cases/floorplan_bad_wide/settings.tcl \
	        --plan tests/cases/floorplan_bad_wide/floorplan.rpt > $(FLOW_DIR)/floorplan_bad_wide.log 2>&1; then \
	    cat $(FLOW_DIR)/floorplan_bad_wide.log; echo "bad wide floorplan passed the check"; exit 1; \
	fi
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad_wide/columns.def \
	        --settings tests/cases/floorplan_bad_wide/settings.tcl \
	        --plan tests/cases/floorplan_bad_wide/floorplan_truncated.rpt > $(FLOW_DIR)/floorplan_bad_columns.log 2>&1; then \
	    cat $(FLOW_DIR)/floorplan_bad_columns.log; echo "bad column floorplan passed the check"; exit 1; \
	fi
	@grep -hE "^ *FAIL" $(FLOW_DIR)/floorplan_bad_wide.log $(FLOW_DIR)/floorplan_bad_columns.log \
	    | tee $(FLOW_DIR)/floorplan_bad_wide.fail
	@for phrase in "die 147.204 x 50.760 um is 3.00 to 1" "core 140.724 x 48.600 um is 3.00 to 1" \
	        "flush with the north core edge" \
	        "channels at least 4.00 um (channel 2" "channel 2 2.000 um agrees with the plan" \
	        "clk on the south edge within" "(out of order: in_data on the west)" \
	        "macro columns as planned" "has no line 'West strip"; do \
	    grep -qF "$$phrase" $(FLOW_DIR)/floorplan_bad_wide.fail \
	        || { echo "bad wide floorplan not caught: no FAIL with \"$$phrase\""; exit 1; }; \
	done
	@echo "bad wide floorplans rejected as expected"

ci-flow: check-constraints check-floorplan check-floorplan-bad

picture: $(FLOW_DIR)/6_detail.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -n 20 $(LOGS)/picture.log; exit 1; }
	@ls -l $(PICTURE)

clean-flow:
	rm -rf $(FLOW_DIR)

# Clock tree, routing, GDS and hand-off views, with the pin list and GDS checks
include flow/backend.mk
include scripts/handoff_checks.mk
include scripts/handoff_sdc.mk

# Scan shift, four-state and the own sign-off checks
include scripts/checks.mk
include scripts/list_loop.mk
include scripts/unit.mk

# Spare cell map and its check
include scripts/spares.mk

# Supply feed points of the low-row derivative
include scripts/feed_points.mk

# Floorplan picture and placed density map
include scripts/pictures.mk

# Patched sources and layout of metal ECO 1
include eco/eco.mk

# Patched sources of the 1.1 GHz grade
include grade1100/grade.mk

# Patched sources of the low-row derivative
include wide16/wide.mk

# Proofs that the surviving mutants change no port
MUTANT_PROOFS_MK ?= tools/mutant_proofs.mk
include $(MUTANT_PROOFS_MK)

# ---------------------------------------------------------------- project

.PHONY: ci cases signoff

# the checks that run on every landing
ci:
	bash scripts/ci.sh

# testbench cases from the reference model
cases:
	$(PYTHON) model/make_cases.py

FORCE:

# Whole sign-off of the five blocks (8 lanes, the 16-lane base, the base
# after ECO 1, the 1.1 GHz grade and the low-row derivative): each from RTL to GDS, the whole sign-off
# run on it, then the project's own checks, and last the release hashes with
# their bad case. Every part runs even when an earlier one fails. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_JOBS    ?= 8
SIGNOFF_FLAGS   ?=
SIGNOFF_CONFIGS ?= ardrossan ardrossan16 ardrossan16eco1 ardrossan16_1100 ardrossan16_wide

.PHONY: signoff-config release-unchanged release-unchanged-bad

signoff:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    $(MAKE) --no-print-directory signoff-config CONFIG=$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory release-unchanged || status=1; \
	$(MAKE) --no-print-directory release-unchanged-bad || status=1; \
	exit $$status

# An ECO's layout has no placement stages of its own, so no flow timing report
signoff-config: gds $(if $(ECO_BASE),,timing)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The 8-lane netlist and final DEF against release 1.0's, the 16-lane base's
# synthesized netlist against release 1.1's, the final DEFs of the base and
# of the ECO'd block against release 1.2's, the 1.1 GHz grade's
# synthesized netlist and final DEF against release 1.3's, and the low-row
# derivative's synthesized netlist and final DEF against release 1.4's, by
# SHA-256. The bad case compares a copy of the DEF with one line changed,
# which must fail.
RELEASE_HASHES ?= runs/release_1_0.sha256
BASE_HASHES    ?= runs/release_1_1.sha256 runs/release_1_2.sha256 runs/release_1_3.sha256 runs/release_1_4.sha256

release-unchanged:
	sha256sum --check $(RELEASE_HASHES) $(BASE_HASHES)

release-unchanged-bad:
	@mkdir -p build/checks/release_bad
	@sed '1s/$$/ /' build/flow/final.def > build/checks/release_bad/final.def
	@sed 's| build/flow/final.def| build/checks/release_bad/final.def|' $(RELEASE_HASHES) > build/checks/release_bad/hashes
	@if sha256sum --check build/checks/release_bad/hashes; then echo "a changed DEF passed"; exit 1; fi
	@echo "changed DEF rejected as expected"
