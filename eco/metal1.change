# Release 2.2 on the layout of release 2.1: ID reads metal revision 1.

# u_regs/s_axil_rdata[4]$_DFFE_PP_/D
# read_value[4] (_019250_) must also be high for the ID address (_019175_,
# read_address equal to 0). ID bit 4 was 0, so read_value[4] is low whenever
# the address is 0, and an XOR of the two is their OR in one spare.
cell x0 xor2
net  n_x0
disconnect _059511_/B2
connect    x0/A _019250_
connect    x0/B _019175_
connect    x0/Y n_x0
connect    _059511_/B2 n_x0
