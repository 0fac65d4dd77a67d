# eco152 round 4 on round 3, written by eco/eco152_round4.tcl
net eco152_split_2_net
net eco152_split_14_net
add eco152_split_2 BUFx4f_ASAP7_75t_SL 6696 89100
connect eco152_split_2 A net22058
connect eco152_split_2 Y eco152_split_2_net
add eco152_split_14 BUFx6f_ASAP7_75t_SL 8640 90180
connect eco152_split_14 A net19072
connect eco152_split_14 Y eco152_split_14_net
swap _131342_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _146438_ XOR2x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L
swap _147897_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _147898_ AO22x1_ASAP7_75t_R AO22x1_ASAP7_75t_SL
swap {u_corr.grad_a_q\[1\]\[8\]$_DFF_P_} SDFHx4_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[1\]\[15\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap rebuffer5121 BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_SL
swap rebuffer14921 INVx8_ASAP7_75t_SL INVx6_ASAP7_75t_SL
swap rebuffer15912 INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL
swap rebuffer15918 INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL
swap rebuffer15919 INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL
move {u_csr_bridge.acc_addr\[2\]$_DFFE_PP_} SE net18673 eco152_split_14_net
move rebuffer19764 A net17401 eco152_split_2_net
