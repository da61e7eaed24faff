FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
RESULTS = $(FLOW_DIR)/results/asap7/dlc/base
RTL = $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/dlc_func.sdc
FLOW_CONFIG = flow/config.mk
FLOOR_SCRIPTS = flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/pins.tcl flow/place_settings.tcl flow/scan_chains.tcl flow/port_buffers.tcl flow/report_place.tcl

include tools/tools.mk

# The platform overwrites DONT_USE_CELLS from the design's settings, so the
# list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL* DFFL* DFFASRHQN* DHL* DLL*
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
    DLC_NETLIST=$(CURDIR)/$(SYNTH_DIR)/dlc.v NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)" \
    $(FLOW_TOOL_ARGS)

.PHONY: all synth floorplan place layout-picture clean-flow FORCE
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

# FLOORPLAN
floorplan: $(FLOW_DIR)/floorplan.def

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/dlc.v FORCE
	$(call stamp,$(SYNTH_DIR)/dlc.v $(FUNC_SDC) $(FLOW_CONFIG) $(FLOOR_SCRIPTS) tools/tools.mk Makefile)

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.sha256
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/dlc.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	DEF_FROM=$(RESULTS)/2_floorplan.odb DEF_TO=$@ $(DEF_COMMAND)

# PLACEMENT
place: $(FLOW_DIR)/place.def

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/floorplan.def FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.def $(FLOW_CONFIG) $(PLACE_SCRIPTS) tools/tools.mk Makefile)

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.sha256
	$(FLOW) do-place
	DEF_FROM=$(RESULTS)/3_place.odb DEF_TO=$@ $(DEF_COMMAND)
	REPORT_DB=$(RESULTS)/3_place.odb REPORT_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(REPORT_COMMAND) > $(FLOW_DIR)/place_timing.rpt 2>&1

# PICTURE
layout-picture: doc/layout.png

doc/layout.png: $(FLOW_DIR)/place.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ $(PICTURE_COMMAND)

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

-include tests/unit/*/*.mk tb/bench.mk formal/model.mk
-include tests/twiddle/twiddle.mk
-include tools/equiv.mk
-include scripts/checks.mk
