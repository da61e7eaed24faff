FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
RESULTS = $(FLOW_DIR)/results/asap7/dlc/base
RTL = $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/dlc_1229_func.sdc
FLOW_CONFIG = flow/config.mk
FLOOR_SCRIPTS = flow/scan_swap.tcl flow/pins.tcl flow/pin_plan.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/pins.tcl flow/pin_plan.tcl flow/place_settings.tcl flow/global_place_done.tcl flow/scan_chains.tcl \
    flow/spares.tcl flow/spares.txt scripts/spare_sites.py flow/spares_in_place.tcl flow/port_buffers.tcl flow/report_place.tcl
CTS_SCRIPTS = flow/cts_setup.tcl flow/cts_repair.tcl flow/scan_order.tcl flow/port_hold.tcl
ECO_SCRIPTS = flow/eco.tcl flow/libraries.tcl flow/port_hold.tcl flow/eco_hold_ends.txt
VIEW_SCRIPTS = flow/views.tcl flow/view_timing.tcl flow/libraries.tcl
LOGS = $(FLOW_DIR)/logs/asap7/dlc/base
ECO_RESULTS = $(FLOW_DIR)/results/asap7/dlc/eco
VIEWS = $(BUILD)/views

include tools/tools.mk
include tools/layout.mk

# VARIANTS
# A variant's settings stand in a committed file, flow/variants/NAME.mk,
# chosen by VARIANT=NAME. The stages take the file into their stamps.
VARIANT ?=
VARIANT_FILE = $(if $(VARIANT),flow/variants/$(VARIANT).mk)
ifneq ($(VARIANT),)
include $(VARIANT_FILE)
endif

# The platform overwrites DONT_USE_CELLS from the design's settings, so the
# list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL* DFFL* DFFASRHQN* DHL* DLL*
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
    DLC_NETLIST=$(CURDIR)/$(SYNTH_DIR)/dlc.v NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)" \
    $(FLOW_TOOL_ARGS)

# Floorplan and placement are timed at SS alone. From the clock tree on, the
# repairs see both corners, and the delay cells (HB1xp67 to HB4xp67) are no
# longer barred: one of them does the work of two or three buffers on a path
# that needs hold. The list bars every other *xp* cell as before.
LATE_DONT_USE = $(filter-out *xp*_ASAP7*,$(DONT_USE)) *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* \
    *xp75_ASAP7* AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7*
CORNER_FLOW = $(FLOW) CORNERS="slow fast" DONT_USE_CELLS="$(LATE_DONT_USE)" $(LAYOUT_LATE_ARGS) \
    DLC_MEMORY_HOLD_MARGIN=$(MEMORY_HOLD_MARGIN) DLC_PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN)

# Hold margins on top of every end's 8 ps, in the tree's repairs and in the
# ECO: at the memory inputs (flow/config.mk gives the reason) and on paths
# from and to ports (flow/port_hold.tcl).
MEMORY_HOLD_MARGIN = 6
PORT_HOLD_MARGIN = 8

.PHONY: all synth outline check-outline spare-plan check-spare-plan pin-moves floorplan place cts grt route final eco views layout-picture clean-flow FORCE
all: place

# STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on new content, never on a new date.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/dlc.v

$(SYNTH_DIR)/synth.sha256: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/dlc.v: $(SYNTH_DIR)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND)

# OUTLINE
# The grade keeps the core of release 2.1 (372.924 x 124.2 um), so that the
# block drops into the same place in the chip. The zones in flow/outline.mk
# are derived from the synthesized netlist on that core. make outline writes
# them again, and check-outline fails when the committed file differs from
# what the netlist gives.
OUTLINE_CORE = 372.924 124.200

# The grade also keeps the zones of its trial (west and egress blocks, list,
# grid, delay and prefix channels), because the end blocks set the spans of
# the north and south pins and the channels the memories' places, on which
# the drop at the memories depends. Each zone must hold the cells that the
# netlist gives it.
OUTLINE_ZONES = 34.0 21.5 5.0 8.0 7.5 9.0

outline: $(SYNTH_DIR)/dlc.v
	python3 scripts/outline.py $< --core $(OUTLINE_CORE) --zones $(OUTLINE_ZONES) --write flow/outline.mk

check-outline: $(SYNTH_DIR)/dlc.v
	@python3 scripts/outline.py $< --core $(OUTLINE_CORE) --zones $(OUTLINE_ZONES) --check flow/outline.mk

# SPARE PLAN
# flow/spares.txt gives the spare cells' kinds and group count, derived from
# the synthesized netlist and the outline. make spare-plan writes it again,
# and check-spare-plan fails when the committed file differs.
SPARE_PLAN_ARGS = --lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --outline flow/outline.mk

spare-plan: $(SYNTH_DIR)/dlc.v
	python3 scripts/spare_plan.py $< $(SPARE_PLAN_ARGS) --write flow/spares.txt

check-spare-plan: $(SYNTH_DIR)/dlc.v
	@python3 scripts/spare_plan.py $< $(SPARE_PLAN_ARGS) --check flow/spares.txt

# FLOORPLAN
floorplan: $(FLOW_DIR)/floorplan.def

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/dlc.v FORCE
	$(call stamp,$(SYNTH_DIR)/dlc.v $(FUNC_SDC) $(FLOW_CONFIG) flow/outline.mk $(FLOOR_SCRIPTS) tools/tools.mk Makefile)

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.sha256
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/dlc.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	DEF_FROM=$(RESULTS)/2_floorplan.odb DEF_TO=$@ $(DEF_COMMAND)

# PLACEMENT
place: $(FLOW_DIR)/place.def

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/floorplan.def FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.def $(FLOW_CONFIG) flow/outline.mk $(PLACE_SCRIPTS) $(VARIANT_FILE) tools/tools.mk Makefile)

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.sha256
	$(FLOW) do-place
	DEF_FROM=$(RESULTS)/3_place.odb DEF_TO=$@ $(DEF_COMMAND)
	REPORT_DB=$(RESULTS)/3_place.odb REPORT_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(REPORT_COMMAND) > $(FLOW_DIR)/place_timing.rpt 2>&1

# CLOCK TREE
cts: $(FLOW_DIR)/cts.def

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/place.def FORCE
	$(call stamp,$(FLOW_DIR)/place.def $(FUNC_SDC) $(FLOW_CONFIG) $(CTS_SCRIPTS) $(VARIANT_FILE) tools/tools.mk tools/layout.mk Makefile)

$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.sha256
	$(CORNER_FLOW) do-cts
	DEF_FROM=$(RESULTS)/4_cts.odb DEF_TO=$@ $(DEF_COMMAND)
	REPORT_DB=$(RESULTS)/4_cts.odb REPORT_SDC=$(FUNC_SDC) REPORT_PARASITICS=placement \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(TIMING_COMMAND) > $(FLOW_DIR)/cts_timing.rpt 2>&1

# GLOBAL ROUTE
grt: $(FLOW_DIR)/grt.def

$(FLOW_DIR)/grt.sha256: $(FLOW_DIR)/cts.def FORCE
	$(call stamp,$(FLOW_DIR)/cts.def $(FLOW_CONFIG) flow/grt_setup.tcl tools/tools.mk tools/layout.mk Makefile)

$(FLOW_DIR)/grt.def: $(FLOW_DIR)/grt.sha256
	$(CORNER_FLOW) do-5_1_grt
	DEF_FROM=$(RESULTS)/5_1_grt.odb DEF_TO=$@ $(DEF_COMMAND)
	REPORT_DB=$(RESULTS)/5_1_grt.odb REPORT_SDC=$(FUNC_SDC) REPORT_PARASITICS=global \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(TIMING_COMMAND) > $(FLOW_DIR)/grt_timing.rpt 2>&1

# DETAILED ROUTE
# Detailed routing starts only from a global route without overflow, with
# setup and hold at both corners no worse than ROUTE_SLACK_FLOOR (ps).
ROUTE_SLACK_FLOOR = -15

route: $(FLOW_DIR)/route.def

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/grt.def FORCE
	$(call stamp,$(FLOW_DIR)/grt.def $(FLOW_CONFIG) tools/tools.mk tools/layout.mk Makefile)

$(FLOW_DIR)/route.def: $(FLOW_DIR)/route.sha256
	@overflow=$$($(OVERFLOW_COMMAND) $(LOGS)/5_1_grt.log); \
	if [ "$$overflow" != 0 ]; then echo "global route overflow: $$overflow"; exit 1; fi
	@awk -v floor=$(ROUTE_SLACK_FLOOR) '/^summary/ && $$5 < floor { print; short = 1 } END { exit short }' \
	    $(FLOW_DIR)/grt_timing.rpt || { echo "timing too far from met for detailed routing"; exit 1; }
	$(CORNER_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	DEF_FROM=$(RESULTS)/5_route.odb DEF_TO=$@ $(DEF_COMMAND)

# FINAL AND GDS
# The GDS is merged by KLayout from the final DEF.
final: $(FLOW_DIR)/final.def

$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/route.def FORCE
	$(call stamp,$(FLOW_DIR)/route.def $(FLOW_CONFIG) flow/layer_rc.tcl tools/tools.mk tools/layout.mk Makefile)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.sha256
	$(CORNER_FLOW) do-finish
	$(FLOW) do-gds
	DEF_FROM=$(RESULTS)/6_final.odb DEF_TO=$@ $(DEF_COMMAND)
	REPORT_DB=$(RESULTS)/6_final.odb REPORT_SDC=$(FUNC_SDC) REPORT_PARASITICS=extract \
	    REPORT_SPEF=$(CURDIR)/$(FLOW_DIR)/final.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(TIMING_COMMAND) > $(FLOW_DIR)/final_timing.rpt 2>&1

# ECO
# The ECO works on the final database with extracted wires and writes the
# fill stage of its own flow variant, whose report and GDS the stock flow
# then makes. With nothing to mend it copies the database unchanged. It mends
# the ends whose hold slack routing took below the flow's own margin of
# 8 ps, and the ends that sign-off read under 8.5 ps on the last layout
# (flow/eco_hold_ends.txt, written by scripts/hold_ends.py), whose registers
# get ECO_END_MARGIN ps more: on the same layout and SPEF sign-off's timer
# read a scan path's hold 4.8 ps below the flow's.
ECO_HOLD_MARGIN = 8
ECO_HOLD_ENDS = flow/eco_hold_ends.txt
ECO_END_MARGIN = 5

eco: $(FLOW_DIR)/eco.def

$(FLOW_DIR)/eco.sha256: $(FLOW_DIR)/final.def FORCE
	$(call stamp,$(FLOW_DIR)/final.def $(FUNC_SDC) $(FLOW_CONFIG) $(ECO_SCRIPTS) tools/tools.mk tools/layout.mk Makefile)

$(FLOW_DIR)/eco.def: $(FLOW_DIR)/eco.sha256
	@mkdir -p $(ECO_RESULTS)
	ECO_FROM=$(RESULTS)/6_final.odb ECO_TO=$(ECO_RESULTS)/6_1_fill.odb ECO_SDC=$(FUNC_SDC) ECO_DONT_USE="$(LATE_DONT_USE)" \
	    ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MEMORY_HOLD_MARGIN=$(MEMORY_HOLD_MARGIN) \
	    DLC_PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) ECO_HOLD_ENDS=$(CURDIR)/$(ECO_HOLD_ENDS) ECO_END_MARGIN=$(ECO_END_MARGIN) \
	    ECO_SPEF=$(CURDIR)/$(FLOW_DIR)/final.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(ECO_COMMAND) > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(CORNER_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=eco do-gds
	DEF_FROM=$(ECO_RESULTS)/6_final.odb DEF_TO=$@ $(DEF_COMMAND)
	REPORT_DB=$(ECO_RESULTS)/6_final.odb REPORT_SDC=$(FUNC_SDC) REPORT_PARASITICS=extract \
	    REPORT_SPEF=$(CURDIR)/$(FLOW_DIR)/eco.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(TIMING_COMMAND) > $(FLOW_DIR)/eco_timing.rpt 2>&1

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own, from the
# constraints without their driving cells. The hand-off constraints, the
# markers of the LEF and the Liberty and the pin table are then added from
# the netlist and SPEF just written (scripts/views.mk).
views: $(VIEWS)/dlc.def

$(VIEWS)/views.sha256: $(FLOW_DIR)/eco.def FORCE
	$(call stamp,$(FLOW_DIR)/eco.def $(FUNC_SDC) $(VIEW_SCRIPTS) $(HANDOFF_VIEW_INPUTS) tools/tools.mk tools/layout.mk Makefile)

$(VIEWS)/dlc.def: $(VIEWS)/views.sha256
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS)/dlc_views.sdc
	VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SDC=$(CURDIR)/$(VIEWS)/dlc_views.sdc VIEW_DIR=$(CURDIR)/$(VIEWS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(VIEW_COMMAND) > $(VIEWS)/views.log 2>&1
	for corner in SS TT FF; do \
	    VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SDC=$(CURDIR)/$(VIEWS)/dlc_views.sdc VIEW_DIR=$(CURDIR)/$(VIEWS) \
	    VIEW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) $(VIEW_TIMING_COMMAND) > $(VIEWS)/timing_$$corner.log 2>&1 \
	    || exit 1; done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/dlc.gds
	rm -f $(VIEWS)/dlc.sdc
	$(MAKE) --no-print-directory handoff-views HANDOFF_VIEWS_DIR=$(VIEWS)
	DEF_FROM=$(ECO_RESULTS)/6_final.odb DEF_TO=$@ $(DEF_COMMAND)

# PIN MOVES
# The integration notes' table of every pin's place in release 1.1 and in
# the committed abstract.
PIN_MOVES_FROM = 69f0841

pin-moves:
	@mkdir -p $(BUILD)
	git show $(PIN_MOVES_FROM):views/dlc.lef > $(BUILD)/dlc_release_1.1.lef
	python3 scripts/pin_locations.py table $(BUILD)/dlc_release_1.1.lef views/dlc.lef doc/pin_moves.rst \
	    --old-release 1.1 --new-release 2.0

# PICTURE
layout-picture: doc/layout.png

doc/layout.png: $(FLOW_DIR)/eco.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ $(PICTURE_COMMAND)

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

-include tests/unit/*/*.mk tb/bench.mk formal/model.mk
-include tests/twiddle/twiddle.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/views.mk
-include scripts/power.mk
-include scripts/port_clocks.mk
-include scripts/spare_eco.mk
-include scripts/spares.mk
