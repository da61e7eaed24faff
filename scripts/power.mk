include tools/power.mk

# POWER BY GROUP
# The routed netlist runs the bench's workload case in a window, and the
# activity of every net of the window gives the power at TT. Any of the
# netlist, SPEF and activity can be named on the command line.
POWER_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(VIEWS)/dlc.v
POWER_SPEF ?= $(VIEWS)/dlc.spef
POWER_SDC ?= $(FUNC_SDC)
POWER_ACTIVITY ?= $(POWER_DIR)/activity.saif
POWER_LIMITS = signoff/dlc_1229.limits.toml
POWER_TIMEOUT = 1800

# The window opens at cycle 71,903 of the run, once samples flow, and spans
# one symbol pair of the 30 kHz workload at the grade's rate, 43,840 cycles
# or 35,677 ns.
POWER_RUN = +case=workload +ready=10 +phase=2
POWER_FROM_NS ?= 58515
POWER_TO_NS ?= 94192

POWER_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
POWER_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
    $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
POWER_MODELS = $(wildcard sim/*.v)
POWER_MACRO_MW = $(shell python3 -c 'import tomllib; \
    print(" ".join("%s %s" % item for item in tomllib.load(open("$(POWER_LIMITS)", "rb"))["power"]["macro_mw"].items()))')

.PHONY: power-activity power-groups

# CELL MODELS
# The Liberty functions give every cell but the clock gate, whose model is
# in sim/ with the memories'.
$(POWER_DIR)/cells.v: scripts/power.mk
	@mkdir -p $(POWER_DIR)
	@echo "cell models from $(words $(POWER_CELL_LIBS)) Liberty files into $@"
	@yosys -q -l $(POWER_DIR)/cells.log -p "$(foreach lib,$(POWER_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# ACTIVITY
# The netlist starts from zeros, as the sign-off gate simulation does.
$(POWER_DIR)/obj/power_tb: $(POWER_DIR)/cells.v $(POWER_NETLIST) $(POWER_MODELS) scripts/power_window.sv tb/dlc_tb.sv
	$(POWER_SIM) --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    --trace-saif --trace-underscore --trace-depth 3 \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP \
	    --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --Mdir $(POWER_DIR)/obj --top-module dlc_power_tb -o power_tb \
	    $(POWER_DIR)/cells.v $(POWER_MODELS) $(POWER_NETLIST) tb/dlc_tb.sv scripts/power_window.sv \
	    > $(POWER_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(POWER_DIR)/build.log; exit 1; }

power-activity: $(POWER_DIR)/activity.saif

# The run stops at the end of the window, so the bench's closing check
# reports no verdict. The error limit keeps that report from aborting the
# run before the dump is written, and a failure inside the window still
# shows as an ERROR line.
$(POWER_DIR)/activity.saif: $(POWER_DIR)/obj/power_tb
	timeout $(POWER_TIMEOUT) $< $(POWER_RUN) +period_ns=$(BENCH_PERIOD) +verilator+error+limit+100 \
	    +from_ns=$(POWER_FROM_NS) +to_ns=$(POWER_TO_NS) +dump=$@ > $(POWER_DIR)/run.log 2>&1 < /dev/null; \
	grep 'POWER WINDOW' $(POWER_DIR)/run.log; \
	if grep -q '^ERROR at' $(POWER_DIR)/run.log || ! grep -q 'POWER WINDOW to' $(POWER_DIR)/run.log; then \
	    rm -f $@; tail -20 $(POWER_DIR)/run.log; exit 1; fi

# GROUPS
power-groups: $(POWER_ACTIVITY)
	@mkdir -p $(POWER_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	    POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_MACRO_MW="$(POWER_MACRO_MW)" POWER_DIR=$(POWER_DIR) \
	    timeout $(POWER_TIMEOUT) openroad -no_splash -threads 1 -exit scripts/power_groups.tcl > $(POWER_DIR)/power.log 2>&1; \
	status=$$?; sed -n '/^activity of/,$$p' $(POWER_DIR)/power.log; \
	if [ $$status -ne 0 ]; then grep -m 5 '^Error\|^\[ERROR' $(POWER_DIR)/power.log; echo "power-groups: exit $$status"; fi; \
	test $$status -eq 0
