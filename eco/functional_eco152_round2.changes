# functional round's repair on eco152, written by eco/functional_repair.tcl
net functional_long_net37159
net functional_long_net37158
net functional_long_net37160
net functional_long_net37161
net functional_long_net37163
net functional_long_net37162
net functional_long_net37164
net functional_long_net37165
net functional_long_net37166
net functional_long_net37168
net functional_long_net37167
net functional_long_net37169
net functional_long_net37170
net functional_long_net37172
net functional_long_net37171
net functional_long_net37173
net functional_long_net37174
net functional_long_net37176
net functional_long_net37175
net functional_long_net37177
net functional_long_net37178
net functional_long_net37179
net functional_long_net37180
net functional_long_net37181
net functional_long_net37182
net functional_long_net37183
add functional_long39981 BUFx4f_ASAP7_75t_SL 27270 85887
connect functional_long39981 A functional_long_net37159
connect functional_long39981 Y functional_long_net37158
add functional_long39982 BUFx6f_ASAP7_75t_L 48402 69039
connect functional_long39982 A functional_long_net37160
connect functional_long39982 Y functional_long_net37159
add functional_long39983 BUFx6f_ASAP7_75t_L 69533 52191
connect functional_long39983 A functional_long_net37161
connect functional_long39983 Y functional_long_net37160
add functional_long39984 BUFx3_ASAP7_75t_SL 90665 35343
connect functional_long39984 A eco_reinterp_net_033
connect functional_long39984 Y functional_long_net37161
add functional_long39985 BUFx6f_ASAP7_75t_SL 27066 92610
connect functional_long39985 A functional_long_net37163
connect functional_long39985 Y functional_long_net37162
add functional_long39986 BUFx3_ASAP7_75t_SL 47565 75195
connect functional_long39986 A functional_long_net37164
connect functional_long39986 Y functional_long_net37163
add functional_long39987 BUFx4f_ASAP7_75t_L 68065 57780
connect functional_long39987 A functional_long_net37165
connect functional_long39987 Y functional_long_net37164
add functional_long39988 BUFx4f_ASAP7_75t_L 88564 40365
connect functional_long39988 A functional_long_net37166
connect functional_long39988 Y functional_long_net37165
add functional_long39989 BUFx4f_ASAP7_75t_L 109063 22950
connect functional_long39989 A eco_reinterp_net_034
connect functional_long39989 Y functional_long_net37166
add functional_long39990 BUFx4f_ASAP7_75t_L 25810 95013
connect functional_long39990 A functional_long_net37168
connect functional_long39990 Y functional_long_net37167
add functional_long39991 BUFx4f_ASAP7_75t_L 47387 76221
connect functional_long39991 A functional_long_net37169
connect functional_long39991 Y functional_long_net37168
add functional_long39992 BUFx4f_ASAP7_75t_L 68965 57429
connect functional_long39992 A functional_long_net37170
connect functional_long39992 Y functional_long_net37169
add functional_long39993 BUFx4f_ASAP7_75t_L 90542 38637
connect functional_long39993 A eco_reinterp_net_035
connect functional_long39993 Y functional_long_net37170
add functional_long39994 BUFx4f_ASAP7_75t_L 32163 93749
connect functional_long39994 A functional_long_net37172
connect functional_long39994 Y functional_long_net37171
add functional_long39995 BUFx4f_ASAP7_75t_L 56351 74193
connect functional_long39995 A functional_long_net37173
connect functional_long39995 Y functional_long_net37172
add functional_long39996 BUFx6f_ASAP7_75t_L 80538 54637
connect functional_long39996 A functional_long_net37174
connect functional_long39996 Y functional_long_net37173
add functional_long39997 BUFx6f_ASAP7_75t_L 104726 35081
connect functional_long39997 A eco_reinterp_net_036
connect functional_long39997 Y functional_long_net37174
add functional_long39998 BUFx4f_ASAP7_75t_L 27781 90970
connect functional_long39998 A functional_long_net37176
connect functional_long39998 Y functional_long_net37175
add functional_long39999 BUFx4f_ASAP7_75t_L 49217 73661
connect functional_long39999 A functional_long_net37177
connect functional_long39999 Y functional_long_net37176
add functional_long40000 BUFx6f_ASAP7_75t_L 70652 56353
connect functional_long40000 A functional_long_net37178
connect functional_long40000 Y functional_long_net37177
add functional_long40001 BUFx6f_ASAP7_75t_L 92088 39044
connect functional_long40001 A eco_reinterp_net_037
connect functional_long40001 Y functional_long_net37178
add functional_long40002 BUFx4f_ASAP7_75t_L 104727 46106
connect functional_long40002 A eco_reinterp_net_048
connect functional_long40002 Y functional_long_net37179
add functional_long40003 BUFx4f_ASAP7_75t_L 106604 48323
connect functional_long40003 A eco_reinterp_net_049
connect functional_long40003 Y functional_long_net37180
add functional_long40004 BUFx4f_ASAP7_75t_L 106226 47861
connect functional_long40004 A eco_reinterp_net_050
connect functional_long40004 Y functional_long_net37181
add functional_long40005 BUFx4f_ASAP7_75t_L 106194 48262
connect functional_long40005 A eco_reinterp_net_051
connect functional_long40005 Y functional_long_net37182
add functional_long40006 BUFx4f_ASAP7_75t_L 106806 47456
connect functional_long40006 A eco_reinterp_net_052
connect functional_long40006 Y functional_long_net37183
swap _086044_ INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_R
swap {u_csr_bridge.ack_level$_SDFF_PP0_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap rebuffer5143 INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL
swap rebuffer8381 INVx1_ASAP7_75t_R INVx2_ASAP7_75t_SL
swap rebuffer15403 INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL
swap rebuffer15405 INVx1_ASAP7_75t_R INVx2_ASAP7_75t_SL
swap rebuffer20418 BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
swap {u_csr.reinterp\[5\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[7\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[8\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[9\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[10\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[11\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[14\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[15\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[16\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[17\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[18\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[19\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[20\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[21\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[22\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[23\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[24\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[25\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[26\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[27\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[28\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[29\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[30\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[31\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[0\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[1\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[3\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap eco_reinterp_378 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap eco_reinterp_468 AND3x1_ASAP7_75t_SL AND3x2_ASAP7_75t_SL
swap eco_reinterp_469 AND3x2_ASAP7_75t_SL AND3x4_ASAP7_75t_SL
swap eco_reinterp_470 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap eco_reinterp_471 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap eco_reinterp_472 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_R
swap eco_reinterp_478 AND3x1_ASAP7_75t_SL AND3x2_ASAP7_75t_SL
swap eco_reinterp_479 NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_SL
swap eco_reinterp_488 AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap eco_reinterp_495 OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap eco_reinterp_498 AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap eco_reinterp_502 INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_R
swap eco_reinterp_508 AO32x1_ASAP7_75t_SL AO32x2_ASAP7_75t_L
swap eco_reinterp_513 AND3x1_ASAP7_75t_SL AND3x2_ASAP7_75t_SL
swap eco_reinterp_514 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap eco_reinterp_515 AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL
swap eco_reinterp_530 AO32x1_ASAP7_75t_SL AO32x2_ASAP7_75t_SL
swap eco_reinterp_531 NOR2x1_ASAP7_75t_L NOR2x1p5_ASAP7_75t_L
swap eco_reinterp_532 AND3x1_ASAP7_75t_L AND3x2_ASAP7_75t_L
swap eco_reinterp_552 AND3x2_ASAP7_75t_SL AND3x4_ASAP7_75t_SL
swap eco_reinterp_557 AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_SL
swap eco_reinterp_558 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap eco_reinterp_559 OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_SL
swap eco_reinterp_563 AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap eco_reinterp_564 INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap eco_reinterp_565 OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap eco_reinterp_568 NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_SL
swap eco_reinterp_569 OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_SL
swap eco_reinterp_571 AO221x1_ASAP7_75t_R AO221x1_ASAP7_75t_SL
swap eco_reinterp_572 NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
swap eco_reinterp_573 NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
swap eco_reinterp_574 NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_SL
swap eco_reinterp_576 OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_SL
swap eco_reinterp_577 AO33x2_ASAP7_75t_L AO33x2_ASAP7_75t_SL
swap eco_reinterp_585 NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap eco_reinterp_593 AND3x1_ASAP7_75t_SL AND3x4_ASAP7_75t_SL
swap eco_reinterp_594 AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap eco_reinterp_595 NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_SL
swap eco_reinterp_597 NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap eco_reinterp_598 OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_SL
swap eco_reinterp_599 NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_SL
swap eco_reinterp_600 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_605 AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_SL
swap eco_reinterp_606 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap eco_reinterp_607 AND3x1_ASAP7_75t_R AND3x1_ASAP7_75t_SL
swap eco_reinterp_610 AO33x2_ASAP7_75t_L AO33x2_ASAP7_75t_SL
swap eco_reinterp_611 AND4x1_ASAP7_75t_SL AND4x2_ASAP7_75t_SL
swap eco_reinterp_612 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap eco_reinterp_614 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L
swap eco_reinterp_619 AND4x1_ASAP7_75t_L AND4x2_ASAP7_75t_SL
swap eco_reinterp_620 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap eco_reinterp_621 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_624 OAI22x1_ASAP7_75t_R OAI22xp5_ASAP7_75t_SL
swap eco_reinterp_626 AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap eco_reinterp_627 INVx1_ASAP7_75t_R INVx2_ASAP7_75t_SL
swap eco_reinterp_628 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_631 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_635 INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap eco_reinterp_636 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_639 AO33x2_ASAP7_75t_L AO33x2_ASAP7_75t_SL
swap eco_reinterp_641 AND5x1_ASAP7_75t_SL AND5x2_ASAP7_75t_SL
swap eco_reinterp_644 OAI21x1_ASAP7_75t_R OAI21xp5_ASAP7_75t_SL
swap eco_reinterp_646 AND3x1_ASAP7_75t_R AND3x1_ASAP7_75t_SL
swap eco_reinterp_649 AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap eco_reinterp_650 AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap eco_reinterp_651 INVx1_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap eco_reinterp_654 AND3x1_ASAP7_75t_SL AND3x2_ASAP7_75t_SL
swap eco_reinterp_655 INVx1_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap eco_reinterp_656 AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
move eco_reinterp_466 A eco_reinterp_net_033 functional_long_net37158
move eco_reinterp_474 B eco_reinterp_net_036 functional_long_net37171
move eco_reinterp_479 B eco_reinterp_net_034 functional_long_net37162
move eco_reinterp_484 A eco_reinterp_net_035 functional_long_net37167
move eco_reinterp_492 C eco_reinterp_net_037 functional_long_net37175
move eco_reinterp_496 A2 eco_reinterp_net_037 functional_long_net37175
move eco_reinterp_676 B2 eco_reinterp_net_048 functional_long_net37179
move eco_reinterp_677 B2 eco_reinterp_net_049 functional_long_net37180
move eco_reinterp_678 B2 eco_reinterp_net_050 functional_long_net37181
move eco_reinterp_679 A2 eco_reinterp_net_051 functional_long_net37182
move eco_reinterp_680 B2 eco_reinterp_net_052 functional_long_net37183
move eco_reinterp_683 A2 eco_reinterp_net_048 functional_long_net37179
move eco_reinterp_684 A2 eco_reinterp_net_049 functional_long_net37180
move eco_reinterp_685 A2 eco_reinterp_net_050 functional_long_net37181
move eco_reinterp_686 A2 eco_reinterp_net_051 functional_long_net37182
move eco_reinterp_687 A2 eco_reinterp_net_052 functional_long_net37183
