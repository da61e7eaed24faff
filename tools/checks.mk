# OWN CHECKS
# The layout tool writes the netlist of a stage's database for the scan
# shift run, and the simulator runs it.
NETLIST_COMMAND = $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/scripts/write_netlist.tcl
SCAN_SIM = poppy sim --build-threads 4 --threads 1 --timescale 1ns/1ps -nospecify
