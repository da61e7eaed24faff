export DESIGN_NAME = dlc
export DESIGN_NICKNAME = dlc
export PLATFORM = asap7

DLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DLC_MACROS = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
DLC_NETLIST ?= $(DLC_ROOT)/build/synth/dlc.v
export SYNTH_NETLIST_FILES = $(DLC_NETLIST)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(DLC_ROOT)/constraints/dlc_1229_func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach macro,$(DLC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DLC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
# Outline and zones as derived in the floorplan notes, from the synthesized
# netlist by scripts/outline.py.
include $(DLC_ROOT)/flow/outline.mk
export POST_FLOORPLAN_TCL = $(DLC_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(DLC_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(DLC_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(DLC_ROOT)/flow/taps.tcl
export PDN_TCL = $(DLC_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPAIR
# The repairs aim 30 ps past zero setup slack. The gated branches of the
# tree leave up to 20 ps between launch and capture in the transform, and
# sign-off must keep 40.7 ps (5% of the period) at SS. The branches evened out
# by slack kept setup at a zero aim but spent the skew that the memory clocks
# need (runs/release-2.0.rst).
export SETUP_SLACK_MARGIN = 30

# PLACEMENT
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export PRE_IO_PLACEMENT_TCL = $(DLC_ROOT)/flow/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(DLC_ROOT)/flow/place_settings.tcl
export POST_GLOBAL_PLACE_TCL = $(DLC_ROOT)/flow/global_place_done.tcl
export DLC_ROOT

# SPARE CELLS
# Kinds and group count from the synthesized netlist (scripts/spare_plan.py).
# Every standard cell must lie within DLC_SPARE_REACH um of a group, which is
# also how far a metal-only change may reach for a spare.
export DLC_SPARE_PLAN = $(DLC_ROOT)/flow/spares.txt
export DLC_SPARE_REACH = 25

# The seed of the group sites. A variant with another seed moves every group
# and nothing else, which measures the layout's run-to-run noise.
export DLC_SPARE_SEED ?= 7
export POST_RESIZE_TCL = $(DLC_ROOT)/flow/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(DLC_ROOT)/flow/spares_in_place.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(DLC_ROOT)/flow/layer_rc.tcl

# TIMING CORNERS
# From the clock tree on, repairs see SS and FF together. The memories have
# a typical view only, which both corners take.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export DLC_FUNC_SDC = $(DLC_ROOT)/constraints/dlc_1229_func.sdc

# Hold repair keeps 8 ps at every end. The memory inputs get 6 ps more
# (DLC_MEMORY_HOLD_MARGIN, set in the Makefile for the ECO too), because
# sign-off's extraction read them up to 6 ps tighter than the flow's on the
# same layout (runs/hold-cells.rst).
export HOLD_SLACK_MARGIN = 8

# CLOCK TREE
export PRE_CTS_TCL = $(DLC_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL = $(DLC_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Memory clocks aim 50 ps at SS ahead of the earliest register that launches
# into them, since the memories' 50 ps of hold needs about 30 ps of lead at
# FF, and at most 52 ps ahead of the latest register. The flow's estimate put
# the memory clocks 14 ps later against the registers than sign-off's
# extraction did on release 2.0, where an aim of 60 ps read 73.7 ps against
# the limit of 80 ps. With the spares it read 81.6 ps, 39.1 ps of it the
# memories' lead (runs/release-2.1.rst).
export DLC_MEMORY_CLOCK_LEAD = 50
export DLC_MEMORY_SKEW_AIM = 52

export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# The ingress leaves' move towards the mean arrival (flow/cts_repair.tcl) is
# off in the release and on in the variant flow/variants/ingress_leaves.mk.
export DLC_INGRESS_LEAVES ?= 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(DLC_ROOT)/flow/grt_setup.tcl

# GDS
# The register file's view in the kit holds no layout.
export GDS_ALLOW_EMPTY = fake.*
