# SYNTHESIS
# gatesyn runs tools/synth.tcl on the RTL and the functional constraints.
SYNTH_COMMAND = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=8 \
    gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# LAYOUT
# laypnr runs the stock flow's stages. Its databases are its own, so every
# hand-over leaves as DEF.
LAYOUT_EXE = /usr/local/bin/laypnr
FLOW_TOOL_ARGS = OPENROAD_EXE=$(LAYOUT_EXE)
DEF_COMMAND = $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/flow/write_def.tcl
REPORT_COMMAND = $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/flow/report_place.tcl
TIMING_COMMAND = $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/flow/report_timing.tcl

# PICTURES
# laypnr draws no picture, so OpenROAD reads the DEF for it.
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CURDIR)/flow/picture.tcl

# FOUR-STATE SIMULATION
# poppy compiles and runs in one call, with X and Z kept.
FOUR_STATE_SIM = poppy sim --build-threads 2 --threads 1
