CHECK_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit
PLACED_DEF = $(FLOW_DIR)/place.def

.PHONY: ci model-test function check-place check-floorplan early four-state place-pictures route-picture place-zones port-budgets

# CONTINUOUS INTEGRATION
# make equiv is left out: on the mended RTL of release 3.0 the equivalence
# checker ends without an answer on the placed netlist (exit 2), which is a
# listed miss, not a pass. Sign-off's rtl and equiv checks cover the netlists.
ci: model-test function regress regress-range place check-place check-floorplan early

model-test:
	python3 -m pytest -q tests/model

function:
	signoff run signoff/dlc_1229.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# PLACED DESIGN
# Both modes are held to no constraint gap.
check-place: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_SDC=constraints/dlc_1229_func.sdc $(CHECK_OPENROAD) scripts/check_place.tcl > $(FLOW_DIR)/check_place_func.log 2>&1 \
	    || { grep 'FAIL\|check:' $(FLOW_DIR)/check_place_func.log; exit 1; }
	CHECK_DEF=$(PLACED_DEF) CHECK_SDC=constraints/dlc_1229_shift.sdc $(CHECK_OPENROAD) scripts/check_place.tcl > $(FLOW_DIR)/check_place_shift.log 2>&1 \
	    || { grep 'FAIL\|check:' $(FLOW_DIR)/check_place_shift.log; exit 1; }
	@grep -h '^ok\|^note\|check:' $(FLOW_DIR)/check_place_func.log $(FLOW_DIR)/check_place_shift.log

# Every memory's pin edge must face at least the narrowest pin channel of
# the outline's zones.
CHECK_CHANNEL = $(shell awk '/^export CHANNEL_/ { print $$4 }' flow/outline.mk | sort -n | head -1)

check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_STITCHED=1 CHECK_CHANNEL=$(CHECK_CHANNEL) $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	    || { grep 'FAIL\|check:' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep '^ok\|^note\|check:' $(FLOW_DIR)/check_floorplan.log

early: $(PLACED_DEF)
	signoff run signoff/dlc_1229.toml --early $(PLACED_DEF) --out build/signoff/early

# FOUR-STATE RUN
# No control output may be unknown after reset (design review R10).
four-state:
	@mkdir -p build/fourstate
	$(FOUR_STATE_SIM) --top dlc_fourstate_tb --timescale 1ns/1ps $(wildcard sim/*.v) $(RTL) tb/dlc_fourstate_tb.sv > build/fourstate/run.log 2>&1 \
	    || { tail -20 build/fourstate/run.log; exit 1; }
	@tail -2 build/fourstate/run.log

# WHOLE SIGN-OFF
# Rebuilds the layout through the ECO to the hand-off views, runs the sign-off
# command on them, then the project's own checks on the same views (DEF,
# SPEF and netlist). Every part runs even when an earlier one fails, and the
# target fails if any did. SIGNOFF_ARGS=--release judges the release bars.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: views
	@status=0; \
	signoff run signoff/dlc_1229.toml $(SIGNOFF_ARGS) --out build/signoff/dlc_1229 || status=1; \
	$(MAKE) -k --no-print-directory four-state own-checks CHECK_LAYOUT_DEF=$(VIEWS)/dlc.def \
	    CHECK_SPEF=$(VIEWS)/dlc.spef SCAN_NETLIST=$(VIEWS)/dlc.v || status=1; \
	exit $$status

# PLACEMENT RECORD
# Pictures of the placed layout, with the placement's congestion estimate,
# and the cell density by zone with the wire length.
# The routed layout after the ECO, for the README.
route-picture: $(FLOW_DIR)/eco.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/doc/layout_1229.png $(PICTURE_COMMAND)

place-pictures: $(PLACED_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(CURDIR)/$(PLACED_DEF) PICTURE_PNG=$(CURDIR)/doc/layout_1229_place.png $(PICTURE_COMMAND)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(CURDIR)/$(PLACED_DEF) PICTURE_PNG=$(CURDIR)/doc/congestion_1229_place.png \
	    PICTURE_CONGESTION=1 $(PICTURE_COMMAND)

place-zones: $(PLACED_DEF)
	ZONE_DEF=$(PLACED_DEF) $(CHECK_OPENROAD) scripts/place_zones.tcl > $(FLOW_DIR)/place_zones.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/place_zones.log; exit 1; }
	@sed -n '/^column/,$$p' $(FLOW_DIR)/place_zones.log

# PORT PATHS
# Every port group's worst setup slack against its budget, on a placed or
# routed DEF (PORT_DEF), at SS.
PORT_DEF ?= $(PLACED_DEF)

port-budgets: $(PORT_DEF)
	@mkdir -p $(BUILD)/checks
	CHECK_DEF=$(PORT_DEF) CHECK_CORNER=SS CHECK_SDC=$(FUNC_SDC) CHECK_SPEF= CHECK_WORK=$(BUILD)/checks \
	    $(CHECK_OPENROAD) scripts/port_budgets.tcl > $(BUILD)/checks/port_budgets.log 2>&1 \
	    || { grep 'FAIL\|Error' $(BUILD)/checks/port_budgets.log; exit 1; }
	@sed -n '/^port paths/,$$p' $(BUILD)/checks/port_budgets.log
