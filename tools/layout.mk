# LAYOUT FROM THE CLOCK TREE ON
# laypnr's tree builder spends skew on timing unless a limit bounds it, so
# the tree's arguments are given whole: the stock ones, the root rule, the
# buffers of CTS_BUF_LIST, 40 ps of skew and 60 ps of slew at the registers.
# Its repairs also buffer nets against crosstalk, which no limit of the block
# asks for, so that is turned off.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 40 -max_slew 60
# Hold repair at the tree and after global routing mends the ends that miss
# the margin and pads no others, as the ECO does.
LAYOUT_HOLD_ARGS = -hold_missed_only
LAYOUT_LATE_ARGS = PNR_AIM_PARTS="-noise_cures 0" CTS_ARGS="$(LAYOUT_CTS_ARGS)" DLC_HOLD_REPAIR_ARGS="$(LAYOUT_HOLD_ARGS)"

# Timing reports, the ECO and the hand-off views are laypnr sessions of their
# own on the stage databases.
TIMING_COMMAND = $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/flow/report_timing.tcl
ECO_COMMAND = $(LAYOUT_EXE) -no_splash -threads 8 -exit $(CURDIR)/flow/eco.tcl
VIEW_COMMAND = $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/flow/views.tcl
VIEW_TIMING_COMMAND = $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/flow/view_timing.tcl

# laypnr's hold repair also pads ends that meet their margin narrowly. In the
# ECO it repairs only the ends that miss, each 3 ps past its floor.
ECO_HOLD_ARGS = -hold_missed_only -hold_beyond 3

# The overflow left by the last global route, from the last line of laypnr's
# congestion table.
OVERFLOW_COMMAND = awk '/^Total / { overflow = $$NF } END { print overflow }'
