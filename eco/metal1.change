# Release 2.2 on the layout of release 2.1: ID reads metal revision 1, and
# values out of range no longer stall the egress.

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

# u_egress/u_fifo/slot[*].tag[3] and tag[4], head_tag[3] and head_tag[4]
# The tag gates of the FIFO write (_090521_, an AND4 for tag 3, and
# _090522_, an OR4 for the inverse of tag 4) take ~replay_ready in place of
# ~has_prefix (_015541_, QN of has_prefix). _056652_ is
# pair_index[7:0] != prefix_last and _015596_ is QN of pair_prefix, so
# AOI21(pair_prefix, _056652_, ~has_prefix) is replay_ready.
cell e0 inv
cell e1 aoi
cell e2 inv
net  n_pair_prefix
net  n_replay_ready
net  n_no_replay
connect    e0/A _015596_
connect    e0/Y n_pair_prefix
connect    e1/A1 n_pair_prefix
connect    e1/A2 _056652_
connect    e1/B _015541_
connect    e1/Y n_replay_ready
connect    e2/A n_replay_ready
connect    e2/Y n_no_replay
disconnect _090521_/C
connect    _090521_/C n_no_replay
disconnect _090522_/D
connect    _090522_/D n_no_replay

# u_control/operand_fields[0]$_DFF_P_/D
# log2_size[0] is in_force[0] | ~|in_force[3:1]. The four bits are the AO32
# outputs ahead of operand_fields[3:0] (_052382_ to _052391_), so a NOR2 and
# an inverter give the two zero terms and an AOI21 with an inverter the OR.
cell s0 nor2
cell s1 inv
cell s2 aoi
cell s3 inv
net  n_size_middle_zero
net  n_size_top_zero
net  n_size_bit0_low
net  n_size_bit0
connect    s0/A _052385_
connect    s0/B _052388_
connect    s0/Y n_size_middle_zero
connect    s1/A _052391_
connect    s1/Y n_size_top_zero
connect    s2/A1 n_size_middle_zero
connect    s2/A2 n_size_top_zero
connect    s2/B _052382_
connect    s2/Y n_size_bit0_low
connect    s3/A n_size_bit0_low
connect    s3/Y n_size_bit0
disconnect u_control/operand_fields[0]$_DFF_P_/D
connect    u_control/operand_fields[0]$_DFF_P_/D n_size_bit0
