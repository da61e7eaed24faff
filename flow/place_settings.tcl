# Sizing keeps every cell's threshold voltage. Left free, the timing-driven
# placement traded most LVT and SLVT cells for RVT and LVT ones where it saw
# slack, and the placed design then missed the clock by 36 ps.
set_opt_config -keep_sizing_vt 1
