# functional round's repair on eco148, written by eco/functional_repair.tcl
swap _088341_ OA332x1_ASAP7_75t_L OA332x1_ASAP7_75t_SL
swap _091465_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_SL
swap _093573_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _093576_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _106501_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
swap _106528_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_SL
swap _106707_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _107390_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _107451_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _108131_ INVx1_ASAP7_75t_SL INVxp33_ASAP7_75t_R
swap _109703_ OR2x6_ASAP7_75t_L OR2x6_ASAP7_75t_SL
swap _109961_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _110126_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _110262_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _110268_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
swap _110281_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _110289_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _114951_ MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_SL
swap _126070_ INVxp67_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap _126271_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _126327_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
swap _126461_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _126839_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_R
swap _126852_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_SL
swap _126922_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _126926_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _126955_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _127006_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _127008_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _127032_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
swap _127902_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _127903_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _127917_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _127923_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _128224_ AO222x2_ASAP7_75t_R AO222x2_ASAP7_75t_SL
swap _129493_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _131197_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _131204_ AO332x1_ASAP7_75t_R AO332x1_ASAP7_75t_SL
swap _131327_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_SL
swap _131512_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _131513_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _131523_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_SL
swap _131570_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _131589_ OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_SL
swap _131817_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _131822_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _131845_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _134094_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _134107_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _134120_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134435_ NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_SL
swap _134456_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134461_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134465_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _134467_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _134468_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _134718_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134723_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _134725_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _134726_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _137677_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _137888_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _138141_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _138498_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _140263_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _140267_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _140431_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _140434_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _140437_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _140439_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _141253_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _141255_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141256_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _141257_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _141258_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _141283_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141354_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _141356_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141357_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
swap _141387_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _141393_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141573_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141579_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _141580_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141586_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141590_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _141603_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _141609_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141819_ OAI22x1_ASAP7_75t_R OAI22xp5_ASAP7_75t_R
swap _142227_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _142234_ AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L
swap _142235_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _142236_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _142240_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _142241_ AO22x1_ASAP7_75t_R AO22x2_ASAP7_75t_R
swap _142242_ AO332x1_ASAP7_75t_L AO332x2_ASAP7_75t_L
swap _142287_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _142301_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_SL
swap _142302_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _142328_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _142331_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _145231_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _145349_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _145443_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _145447_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _145449_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _145450_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _145784_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _145799_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _145805_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _145806_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap _146036_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _146042_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _146043_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _146045_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _146046_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _147615_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _147617_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147618_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
swap _147619_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _147620_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _147622_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _147637_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _147667_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147686_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _147687_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147690_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _147896_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147899_ AO332x1_ASAP7_75t_R AO332x1_ASAP7_75t_SL
swap _147916_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147917_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _147920_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
swap _147924_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147925_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _147978_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _148592_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _148594_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _148595_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _148599_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _148602_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _148636_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL
swap _148649_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[0\]\[16\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[1\]\[16\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[2\]\[15\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[3\]\[14\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[2\]\[18\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[3\]\[14\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[3\]\[18\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_bd_q\[1\]\[18\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_csr_bridge.ack_level$_SDFF_PP0_} SDFHx1_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[3\].u_correct.total_q\[12\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[3\].u_correct.total_q\[14\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[3\].u_correct.total_q\[16\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[2\].u_filter.pair_q\[0\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[2\].u_filter.pair_q\[1\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[2\].u_filter.pair_q\[1\]\[21\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[2\].u_filter.pair_q\[1\]\[22\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[0\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[2\]\[22\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_solver.af_low_q\[19\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.af_low_q\[23\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_solver.x_high_q\[35\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.x_low_q\[28\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_high_q\[29\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_solver.y_high_q\[33\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_high_q\[35\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_high_q\[37\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_solver.y_high_q\[38\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_low_q\[18\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_low_q\[26\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap rebuffer8364 INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap rebuffer10955 INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap remap23820 OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_SL
swap {u_csr.reinterp\[14\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[16\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[17\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[23\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[24\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[29\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[1\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[4\]$_SDFFE_PP0P_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap eco_reinterp_466 INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap eco_reinterp_471 INVx3_ASAP7_75t_L INVx3_ASAP7_75t_SL
swap eco_reinterp_472 INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap eco_reinterp_474 OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_L
swap eco_reinterp_479 NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap eco_reinterp_481 INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap eco_reinterp_489 NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap eco_reinterp_545 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap eco_reinterp_554 NAND2x1_ASAP7_75t_R NAND2xp33_ASAP7_75t_R
swap eco_reinterp_575 INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_R
swap eco_reinterp_587 NAND2x1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R
swap eco_reinterp_589 AND3x1_ASAP7_75t_R AND3x1_ASAP7_75t_SL
swap eco_reinterp_595 NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap eco_reinterp_598 OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_SL
swap eco_reinterp_619 AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
swap eco_reinterp_620 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap eco_reinterp_621 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_628 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_643 INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap eco_reinterp_650 AO221x2_ASAP7_75t_L AO221x2_ASAP7_75t_SL
swap eco_reinterp_652 OAI22x1_ASAP7_75t_R OAI22xp33_ASAP7_75t_R
swap functional_long39985 BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_SL
swap functional_long39994 BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_SL
swap functional_long39995 BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_SL
swap functional_long39996 BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_SL
