# ID bit 4, metal revision 1
u_regs/s_axil_rdata[4]$_DFFE_PP_/D

# SIZE 0 taken as 1
u_control/operand_fields[0]$_DFF_P_/D

# replay and end tags of a last sample, at the FIFO head and in every slot
u_egress/u_fifo/head_tag[3]$_SDFFE_PP0P_/D
u_egress/u_fifo/head_tag[4]$_SDFFE_PP0P_/D
u_egress/u_fifo/slot[0].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[0].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[1].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[1].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[2].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[2].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[3].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[3].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[4].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[4].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[5].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[5].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[6].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[6].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[7].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[7].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[8].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[8].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[9].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[9].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[10].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[10].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[11].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[11].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[12].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[12].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[13].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[13].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[14].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[14].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[15].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[15].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[16].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[16].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[17].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[17].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[18].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[18].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[19].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[19].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[20].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[20].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[21].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[21].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[22].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[22].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[23].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[23].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[24].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[24].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[25].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[25].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[26].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[26].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[27].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[27].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[28].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[28].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[29].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[29].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[30].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[30].tag[4]$_SDFF_PP0_/D
u_egress/u_fifo/slot[31].tag[3]$_SDFF_PP0_/D
u_egress/u_fifo/slot[31].tag[4]$_SDFF_PP0_/D
