# SPARE-CELL ECO
# The metal-only ECO and the netlist of its database run as laypnr sessions
# of their own.
SPARE_ECO_COMMAND = $(LAYOUT_EXE) -no_splash -threads 8 -exit $(CURDIR)/flow/spare_eco.tcl
SPARE_ECO_NETLIST_COMMAND = $(LAYOUT_EXE) -no_splash -exit $(CURDIR)/scripts/write_netlist.tcl
