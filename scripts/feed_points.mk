# ============================================================================
# feed_points.mk
# Supply feed points of the low-row derivative: the view and its checks
# ============================================================================

# The pipe feeds the low-row derivative at its M8 rows alone, so its feed
# points are a hand-off view of their own (scripts/feed_points.py), and the
# sign-off configuration's [power] sources must be exactly those points.

PYTHON            ?= python3
BUILD             ?= build
FLOW_DIR          ?= $(BUILD)/flow
HANDOFF_DIR       ?= $(BUILD)/handoff
FEED_CHECK_DIR    ?= $(BUILD)/checks/feed_points

ifeq ($(CONFIG),ardrossan16_wide)
FEED_POINTS       ?= doc/feed_points16_wide.csv
# the rows as the layout's settings give them to the drop estimate
FEED_ROWS         ?= $(shell sed -n 's/^set supply_feed_rows *{\(.*\)}.*/\1/p' $(FLOW_SETTINGS_VARIANT))
OWN_CHECKS        += feed-points-check
OWN_CHECKS_BAD    += feed-points-check-bad
handoff: handoff-feed-points
endif

FEED_POINTS_PY = $(PYTHON) scripts/feed_points.py --rows $(FEED_ROWS) --sources $(SIGNOFF_CONFIG)

.PHONY: feed-points feed-points-check feed-points-check-bad handoff-feed-points

# No prerequisite names a flow product, so that a check never restarts the
# flow; a missing DEF fails the script instead.
feed-points:
	@test -n "$(FEED_POINTS)" || { echo "no feed point view for $(CONFIG)"; exit 1; }
	$(FEED_POINTS_PY) --def $(FLOW_DIR)/final.def --out $(FEED_POINTS) --commit $(shell git rev-parse --short HEAD)

# The layout's points equal the sign-off sources and the committed view
feed-points-check:
	@test -n "$(FEED_POINTS)" || { echo "no feed point view for $(CONFIG)"; exit 1; }
	@mkdir -p $(FEED_CHECK_DIR)
	$(FEED_POINTS_PY) --def $(FLOW_DIR)/final.def --out $(FEED_CHECK_DIR)/feed_points.csv
	@grep -v '^#' $(FEED_POINTS) > $(FEED_CHECK_DIR)/committed.rows
	@grep -v '^#' $(FEED_CHECK_DIR)/feed_points.csv > $(FEED_CHECK_DIR)/layout.rows
	@cmp -s $(FEED_CHECK_DIR)/committed.rows $(FEED_CHECK_DIR)/layout.rows \
	    || { diff $(FEED_CHECK_DIR)/committed.rows $(FEED_CHECK_DIR)/layout.rows | head; \
	         echo "FAIL $(FEED_POINTS) differs from the layout's feed points"; exit 1; }
	@echo "$(FEED_POINTS) equals the layout's feed points"

# One copy of the sign-off configuration has a VDD source moved 0.5 um east,
# one copy of the DEF has lost an M7 strap of VDD: each must fail alone
feed-points-check-bad:
	@test -n "$(FEED_POINTS)" || { echo "no feed point view for $(CONFIG)"; exit 1; }
	@mkdir -p $(FEED_CHECK_DIR)
	@awk '!done && /^sources.VDD/{ inside = 1 } \
	    inside && !done && match($$0, /\["M7", +[0-9.]+,/) { \
	        split(substr($$0, RSTART, RLENGTH), part, ","); x = part[2] + 0.5; \
	        $$0 = substr($$0, 1, RSTART - 1) sprintf("[\"M7\", %8.3f,", x) substr($$0, RSTART + RLENGTH); done = 1 } \
	    { print } END { if (!done) exit 1 }' $(SIGNOFF_CONFIG) > $(FEED_CHECK_DIR)/sources_bad.toml \
	    || { echo "no VDD source in $(SIGNOFF_CONFIG)"; exit 1; }
	@if $(PYTHON) scripts/feed_points.py --rows $(FEED_ROWS) --sources $(FEED_CHECK_DIR)/sources_bad.toml \
	        --def $(FLOW_DIR)/final.def > $(FEED_CHECK_DIR)/sources_bad.log 2>&1; then \
	    cat $(FEED_CHECK_DIR)/sources_bad.log; echo "a moved source passed"; exit 1; fi
	@grep "FAIL" $(FEED_CHECK_DIR)/sources_bad.log
	@test "$$(grep -c '^  FAIL VDD' $(FEED_CHECK_DIR)/sources_bad.log)" = 2 \
	    && ! grep -q '^  FAIL VSS' $(FEED_CHECK_DIR)/sources_bad.log \
	    || { cat $(FEED_CHECK_DIR)/sources_bad.log; echo "the moved source failed for another reason"; exit 1; }
	@echo "moved source rejected as expected"
	@awk '/^SPECIALNETS/{ inside = 1 } inside && /^ *- VDD/{ vdd = 1 } inside && /^ *- VSS/{ vdd = 0 } \
	    vdd && !done && / M7 [0-9]+ \+ SHAPE STRIPE/{ done = 1; next } { print } END { if (!done) exit 1 }' \
	    $(FLOW_DIR)/final.def > $(FEED_CHECK_DIR)/strap_bad.def \
	    || { echo "no M7 stripe of VDD in $(FLOW_DIR)/final.def"; exit 1; }
	@if $(FEED_POINTS_PY) --def $(FEED_CHECK_DIR)/strap_bad.def > $(FEED_CHECK_DIR)/strap_bad.log 2>&1; then \
	    cat $(FEED_CHECK_DIR)/strap_bad.log; echo "a DEF without a VDD strap passed"; exit 1; fi
	@grep "FAIL" $(FEED_CHECK_DIR)/strap_bad.log
	@grep -q "^  FAIL VDD: sign-off source" $(FEED_CHECK_DIR)/strap_bad.log \
	    && ! grep -q '^  FAIL VSS' $(FEED_CHECK_DIR)/strap_bad.log \
	    || { cat $(FEED_CHECK_DIR)/strap_bad.log; echo "the lost strap failed for another reason"; exit 1; }
	@rm -f $(FEED_CHECK_DIR)/strap_bad.def
	@echo "lost strap rejected as expected"

handoff-feed-points: feed-points-check
	@mkdir -p $(HANDOFF_DIR)
	cp $(FEED_POINTS) $(HANDOFF_DIR)/feed_points.csv

# Drop with the pipe's rows elsewhere: a copy of the sign-off configuration
# whose sources are the feed points at FEED_SHIFT_ROWS, judged by the
# sign-off's drop check alone in a folder of its own
FEED_SHIFT_ROWS ?=
FEED_SHIFT_JOBS ?= 2
FEED_SHIFT_DIR  ?= $(BUILD)/checks/feed_shift
feed_shift_name  = rows_$(subst .,p,$(subst $(eval) ,_,$(strip $(FEED_SHIFT_ROWS))))

.PHONY: feed-shift-drop
feed-shift-drop:
	@test -n "$(strip $(FEED_SHIFT_ROWS))" || { echo "FEED_SHIFT_ROWS names no row"; exit 1; }
	@mkdir -p $(FEED_SHIFT_DIR)
	$(PYTHON) scripts/feed_points.py --def $(FLOW_DIR)/final.def --rows $(FEED_SHIFT_ROWS) \
	    --config $(SIGNOFF_CONFIG) --config-out $(FEED_SHIFT_DIR)/$(feed_shift_name).toml
	signoff run $(FEED_SHIFT_DIR)/$(feed_shift_name).toml --only ir -j $(FEED_SHIFT_JOBS) \
	    --out $(FEED_SHIFT_DIR)/$(feed_shift_name) > $(FEED_SHIFT_DIR)/$(feed_shift_name).log 2>&1; \
	    grep -E "^(PASS|FAIL) +ir|drop|^SIGNOFF" $(FEED_SHIFT_DIR)/$(feed_shift_name).log
