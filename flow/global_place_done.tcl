# SCAN CHAINS, THEN SPARES
# The chains are stitched first, so that the spare flops stay out of them.
source $::env(DLC_ROOT)/flow/scan_chains.tcl
source $::env(DLC_ROOT)/flow/spares.tcl
