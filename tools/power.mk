# NETLIST SIMULATION FOR POWER
# poppy builds the netlist run through its Verilator interface. The model
# runs on one thread and only the C++ compile uses four.
POWER_SIM = poppy verilate
