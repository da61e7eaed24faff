# ID bit 4, metal revision 1
u_regs/s_axil_rdata[4]$_DFFE_PP_/D
