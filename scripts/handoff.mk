include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_WORK=$(CHECKS_DIR)

# A session that runs past this many seconds is stopped and fails.
CHECK_TIMEOUT = 1800

# LATEST LAYOUT
# The checks take the hand-off views where they exist, which are the layout
# and wires that sign-off judges, else the last stage that the flow has
# written. They never start the flow themselves. Each can be named on the
# command line.
CHECK_VIEW_DEF = $(wildcard $(VIEWS)/dlc.def)
CHECK_LAYOUT_DEF ?= $(or $(CHECK_VIEW_DEF),$(lastword $(wildcard $(addprefix $(FLOW_DIR)/,place.def cts.def grt.def route.def final.def eco.def))))
CHECK_LAYOUT_DB ?= $(lastword $(wildcard $(addprefix $(RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb) $(ECO_RESULTS)/6_final.odb))
CHECK_FLOORPLAN_DEF ?= $(FLOW_DIR)/floorplan.def
CHECK_SPEF ?= $(if $(CHECK_VIEW_DEF),$(wildcard $(VIEWS)/dlc.spef))

define require_layout
	@test -n "$(1)" -a -f "$(1)" || { echo "FAIL no layout to check ($(2) is '$(1)')"; exit 1; }
endef

# Runs an OpenROAD script with its log in the checks folder, prints the
# table and verdict lines, and returns the script's status.
define run_check
	$(CHECK_ENV) $(1) timeout $(CHECK_TIMEOUT) openroad -no_splash -exit $(2) > $(CHECKS_DIR)/$(3).log 2>&1; status=$$?; \
	sed -n '/^$(4)/,$$p' $(CHECKS_DIR)/$(3).log; \
	if [ $$status -ne 0 ]; then grep -m 5 '^Error\|^\[ERROR' $(CHECKS_DIR)/$(3).log; echo "$(3): exit $$status"; fi; \
	test $$status -eq 0
endef

.PHONY: own-checks scan-shift scan-shift-broken check-cells skew enable-slack check-abstract gated-paths memory-taps

# ABSTRACT
# The die and every signal pin of the built abstract equal those of the
# committed abstract of the release, and the pins keep the plan's names,
# edges, layers, shapes and order. Only obstructions may differ.
CHECK_ABSTRACT_LEF ?= $(VIEWS)/dlc.lef
check-abstract:
	@python3 scripts/pin_locations.py check $(CHECK_ABSTRACT_LEF) views/dlc.lef flow/pin_plan.tcl

own-checks: check-outline scan-shift check-cells skew enable-slack check-handoff-sdc check-handoff-liberty check-abstract

# SCAN SHIFT
# Cell models come from the Liberty functions of every Vt at SS. That leaves
# out the clock gate, whose model is in sim/ with the memories'.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SCAN_NETLIST ?= $(or $(wildcard $(VIEWS)/dlc.v),$(SCAN_DIR)/dlc.v)

$(SCAN_DIR)/cells.v: scripts/handoff.mk
	@mkdir -p $(SCAN_DIR)
	@echo "cell models from $(words $(SCAN_LIBS)) Liberty files into $@"
	@yosys -q -l $(SCAN_DIR)/cells.log -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(SCAN_DIR)/dlc.v: FORCE
	$(call require_layout,$(CHECK_LAYOUT_DB),CHECK_LAYOUT_DB)
	@mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(abspath $(CHECK_LAYOUT_DB)) NETLIST_FILE=$(abspath $@) $(NETLIST_COMMAND) > $(SCAN_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

# The bench takes the flop count and derives each chain's length from it.
# The spare flops are in no chain, so they are not counted.
define scan_run
	flops=$$(grep -E '^ *SDFH' $(1) | grep -cv ' spare_'); status=0; \
	timeout $(CHECK_TIMEOUT) $(SCAN_SIM) --top dlc_scan_tb tb/dlc_scan_tb.sv $(SCAN_DIR)/cells.v $(wildcard sim/*.v) $(1) +flops=$$flops \
	    > $(2) 2>&1 || status=$$?; \
	sed -n '/flops in .* chains/,$$p' $(2); \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(2)
endef

scan-shift: $(SCAN_DIR)/cells.v $(SCAN_NETLIST) tb/dlc_scan_tb.sv
	@echo "scan shift on $(SCAN_NETLIST)"
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/run.log)

# One flop of a copy of the netlist is taken out of its chain. The target
# passes only when the shift run finds it.
scan-shift-broken: $(SCAN_DIR)/cells.v $(SCAN_NETLIST) tb/dlc_scan_tb.sv scripts/break_chain.py
	python3 scripts/break_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/broken.v
	@if ( $(call scan_run,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken.log) ); then \
	    echo "FAIL scan-shift-broken: the broken chain passed"; exit 1; fi; \
	echo "scan-shift-broken: the broken chain was found"

# CELLS AND UTILIZATION
# The floorplan gives the starting utilization, the latest stage the Vt mix.
# The grade keeps release 2.1's core, so its start is what the grade's
# netlist gives on it (plan, Speed grades): 55.1% for release 3.0, against
# the 54% that sized the outline.
UTIL_TARGET = 55
UTIL_TOLERANCE = 1
SLVT_LIMIT = 25

check-cells:
	$(call require_layout,$(CHECK_FLOORPLAN_DEF),CHECK_FLOORPLAN_DEF)
	$(call require_layout,$(CHECK_LAYOUT_DEF),CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	( $(call run_check,CHECK_DEF=$(CHECK_FLOORPLAN_DEF) SPARE_PLAN=flow/spares.txt UTIL_TARGET=$(UTIL_TARGET) UTIL_TOLERANCE=$(UTIL_TOLERANCE) SLVT_LIMIT=$(SLVT_LIMIT),scripts/check_cells.tcl,cells_floorplan,cells of) ) || failed=1; \
	( $(call run_check,CHECK_DEF=$(CHECK_LAYOUT_DEF) SLVT_LIMIT=$(SLVT_LIMIT),scripts/check_cells.tcl,cells_layout,cells of) ) || failed=1; \
	exit $$failed

# CLOCK SKEW
# One session per corner, since several corners in one session mix their
# clock latencies. The three run side by side, one thread each.
SKEW_LIMIT = 80
SKEW_CORNERS = SS TT FF

skew:
	$(call require_layout,$(CHECK_LAYOUT_DEF),CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/skew_*.status
	@for corner in $(SKEW_CORNERS); do \
	    ( $(CHECK_ENV) CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_CORNER=$$corner CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	      SKEW_LIMIT=$(SKEW_LIMIT) timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/skew.tcl > $(CHECKS_DIR)/skew_$$corner.log 2>&1; \
	      echo $$? > $(CHECKS_DIR)/skew_$$corner.status ) & \
	done; wait; \
	failed=0; for corner in $(SKEW_CORNERS); do \
	    sed -n '/^clock skew at/,$$p' $(CHECKS_DIR)/skew_$$corner.log; \
	    if [ "$$(cat $(CHECKS_DIR)/skew_$$corner.status 2>/dev/null)" != 0 ]; then \
	        grep -m 5 '^Error\|^\[ERROR' $(CHECKS_DIR)/skew_$$corner.log; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "skew: $$failed of $(words $(SKEW_CORNERS)) corners failed"; exit 1; fi; \
	echo "skew: within $(SKEW_LIMIT) ps at $(SKEW_CORNERS)"

# ENABLE SLACK
ENABLE_SDC ?= $(FUNC_SDC)

enable-slack:
	$(call require_layout,$(CHECK_LAYOUT_DEF),CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_CORNER=SS CHECK_SDC=$(ENABLE_SDC) CHECK_SPEF=$(CHECK_SPEF),scripts/enable_slack.tcl,enable_slack,enable slack at)

# GATED PATHS
# Launch and capture clock latency of the worst setup paths inside the
# transform at SS, with the clock gate that each register hangs from. A
# report for the release notes, not a check.
GATED_PATHS_COUNT = 20
gated-paths:
	$(call require_layout,$(CHECK_LAYOUT_DEF),CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_CORNER=SS CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(CHECK_SPEF) PATH_COUNT=$(GATED_PATHS_COUNT),scripts/gated_paths.tcl,gated_paths,worst )

# MEMORY TAPS
# For each memory clock pin: its arrival, and the arrivals of the registers
# that launch into its inputs, with the worst hold and setup slack there, at
# each corner. A report for the release notes, not a check.
MEMORY_TAPS_CORNERS = SS TT FF
memory-taps:
	$(call require_layout,$(CHECK_LAYOUT_DEF),CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECKS_DIR)
	@for corner in $(MEMORY_TAPS_CORNERS); do \
	    $(call run_check,CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_CORNER=$$corner CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(CHECK_SPEF),scripts/memory_taps.tcl,memory_taps_$$corner,memory clock taps) || exit 1; \
	done
