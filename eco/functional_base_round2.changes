# functional round's repair on base, written by eco/functional_repair.tcl
net functional_long_net37159
net functional_long_net37158
net functional_long_net37160
net functional_long_net37161
net functional_long_net37163
net functional_long_net37162
net functional_long_net37164
net functional_long_net37165
net functional_long_net37167
net functional_long_net37166
net functional_long_net37168
net functional_long_net37169
net functional_long_net37171
net functional_long_net37170
net functional_long_net37172
net functional_long_net37173
net functional_long_net37175
net functional_long_net37174
net functional_long_net37176
net functional_long_net37177
net functional_long_net37178
net functional_long_net37179
net functional_long_net37180
net functional_long_net37181
net functional_long_net37182
add functional_long39981 BUFx6f_ASAP7_75t_SL 27152 86535
connect functional_long39981 A functional_long_net37159
connect functional_long39981 Y functional_long_net37158
add functional_long39982 BUFx3_ASAP7_75t_SL 48218 69795
connect functional_long39982 A functional_long_net37160
connect functional_long39982 Y functional_long_net37159
add functional_long39983 BUFx4f_ASAP7_75t_L 69285 53055
connect functional_long39983 A functional_long_net37161
connect functional_long39983 Y functional_long_net37160
add functional_long39984 BUFx3_ASAP7_75t_SL 90351 36315
connect functional_long39984 A eco_reinterp_net_033
connect functional_long39984 Y functional_long_net37161
add functional_long39985 BUFx4f_ASAP7_75t_SL 27397 87183
connect functional_long39985 A functional_long_net37163
connect functional_long39985 Y functional_long_net37162
add functional_long39986 BUFx4f_ASAP7_75t_SL 48659 68391
connect functional_long39986 A functional_long_net37164
connect functional_long39986 Y functional_long_net37163
add functional_long39987 BUFx3_ASAP7_75t_SL 69920 49599
connect functional_long39987 A functional_long_net37165
connect functional_long39987 Y functional_long_net37164
add functional_long39988 BUFx4f_ASAP7_75t_L 91182 30807
connect functional_long39988 A eco_reinterp_net_034
connect functional_long39988 Y functional_long_net37165
add functional_long39989 BUFx4f_ASAP7_75t_L 25010 95013
connect functional_long39989 A functional_long_net37167
connect functional_long39989 Y functional_long_net37166
add functional_long39990 BUFx4f_ASAP7_75t_L 46599 76491
connect functional_long39990 A functional_long_net37168
connect functional_long39990 Y functional_long_net37167
add functional_long39991 BUFx4f_ASAP7_75t_L 68187 57969
connect functional_long39991 A functional_long_net37169
connect functional_long39991 Y functional_long_net37168
add functional_long39992 BUFx4f_ASAP7_75t_L 89776 39447
connect functional_long39992 A eco_reinterp_net_035
connect functional_long39992 Y functional_long_net37169
add functional_long39993 BUFx4f_ASAP7_75t_L 26817 93684
connect functional_long39993 A functional_long_net37171
connect functional_long39993 Y functional_long_net37170
add functional_long39994 BUFx4f_ASAP7_75t_L 48359 73334
connect functional_long39994 A functional_long_net37172
connect functional_long39994 Y functional_long_net37171
add functional_long39995 BUFx4f_ASAP7_75t_L 69900 52985
connect functional_long39995 A functional_long_net37173
connect functional_long39995 Y functional_long_net37172
add functional_long39996 BUFx4f_ASAP7_75t_L 91442 32635
connect functional_long39996 A eco_reinterp_net_036
connect functional_long39996 Y functional_long_net37173
add functional_long39997 BUFx4f_ASAP7_75t_L 29660 92360
connect functional_long39997 A functional_long_net37175
connect functional_long39997 Y functional_long_net37174
add functional_long39998 BUFx4f_ASAP7_75t_L 50626 74704
connect functional_long39998 A functional_long_net37176
connect functional_long39998 Y functional_long_net37175
add functional_long39999 BUFx4f_ASAP7_75t_L 71592 57047
connect functional_long39999 A functional_long_net37177
connect functional_long39999 Y functional_long_net37176
add functional_long40000 BUFx4f_ASAP7_75t_L 92558 39391
connect functional_long40000 A eco_reinterp_net_037
connect functional_long40000 Y functional_long_net37177
add functional_long40001 BUFx4f_ASAP7_75t_L 104727 46106
connect functional_long40001 A eco_reinterp_net_048
connect functional_long40001 Y functional_long_net37178
add functional_long40002 BUFx4f_ASAP7_75t_L 106604 48323
connect functional_long40002 A eco_reinterp_net_049
connect functional_long40002 Y functional_long_net37179
add functional_long40003 BUFx4f_ASAP7_75t_L 106226 47861
connect functional_long40003 A eco_reinterp_net_050
connect functional_long40003 Y functional_long_net37180
add functional_long40004 BUFx4f_ASAP7_75t_L 106194 48262
connect functional_long40004 A eco_reinterp_net_051
connect functional_long40004 Y functional_long_net37181
add functional_long40005 BUFx4f_ASAP7_75t_L 106806 47456
connect functional_long40005 A eco_reinterp_net_052
connect functional_long40005 Y functional_long_net37182
swap _086044_ INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_R
swap {u_csr_bridge.u_request_sync.q$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL
swap {u_csr_bridge.ack_level$_SDFF_PP0_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap rebuffer5143 INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL
swap rebuffer8381 INVx1_ASAP7_75t_R INVx2_ASAP7_75t_L
swap rebuffer15403 INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL
swap rebuffer15405 INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
swap {u_csr.reinterp\[29\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[0\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[3\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx4_ASAP7_75t_R
swap eco_reinterp_465 INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap eco_reinterp_466 INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
swap eco_reinterp_474 OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_L
swap eco_reinterp_478 AND3x1_ASAP7_75t_SL AND3x2_ASAP7_75t_SL
swap eco_reinterp_479 NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_SL
swap eco_reinterp_482 OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_L
swap eco_reinterp_488 AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap eco_reinterp_489 NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_SL
swap eco_reinterp_493 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_L
swap eco_reinterp_494 NOR2x1_ASAP7_75t_SL NOR2x1p5_ASAP7_75t_SL
swap eco_reinterp_495 OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap eco_reinterp_513 AND3x1_ASAP7_75t_SL AND3x2_ASAP7_75t_L
swap eco_reinterp_521 NOR2x1_ASAP7_75t_R NOR2xp33_ASAP7_75t_R
swap eco_reinterp_523 OAI21x1_ASAP7_75t_R OAI21xp33_ASAP7_75t_R
swap eco_reinterp_530 AO32x1_ASAP7_75t_SL AO32x2_ASAP7_75t_SL
swap eco_reinterp_531 NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap eco_reinterp_532 AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
swap eco_reinterp_545 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L
swap eco_reinterp_564 INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap eco_reinterp_571 AO221x1_ASAP7_75t_R AO221x1_ASAP7_75t_L
swap eco_reinterp_572 NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
swap eco_reinterp_573 NOR2x1_ASAP7_75t_R NOR2xp33_ASAP7_75t_SL
swap eco_reinterp_576 OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L
swap eco_reinterp_593 AND3x1_ASAP7_75t_SL AND3x2_ASAP7_75t_SL
swap eco_reinterp_599 NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap eco_reinterp_619 AND4x1_ASAP7_75t_L AND4x2_ASAP7_75t_L
swap eco_reinterp_627 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap eco_reinterp_630 INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_R
swap eco_reinterp_635 INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap eco_reinterp_651 INVx1_ASAP7_75t_L INVx2_ASAP7_75t_SL
move eco_reinterp_466 A eco_reinterp_net_033 functional_long_net37158
move eco_reinterp_474 B eco_reinterp_net_036 functional_long_net37170
move eco_reinterp_479 B eco_reinterp_net_034 functional_long_net37162
move eco_reinterp_484 A eco_reinterp_net_035 functional_long_net37166
move eco_reinterp_492 C eco_reinterp_net_037 functional_long_net37174
move eco_reinterp_496 A2 eco_reinterp_net_037 functional_long_net37174
move eco_reinterp_676 B2 eco_reinterp_net_048 functional_long_net37178
move eco_reinterp_677 B2 eco_reinterp_net_049 functional_long_net37179
move eco_reinterp_678 B2 eco_reinterp_net_050 functional_long_net37180
move eco_reinterp_679 A2 eco_reinterp_net_051 functional_long_net37181
move eco_reinterp_680 B2 eco_reinterp_net_052 functional_long_net37182
move eco_reinterp_683 A2 eco_reinterp_net_048 functional_long_net37178
move eco_reinterp_684 A2 eco_reinterp_net_049 functional_long_net37179
move eco_reinterp_685 A2 eco_reinterp_net_050 functional_long_net37180
move eco_reinterp_686 A2 eco_reinterp_net_051 functional_long_net37181
move eco_reinterp_687 A2 eco_reinterp_net_052 functional_long_net37182
