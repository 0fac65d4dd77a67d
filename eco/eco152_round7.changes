# eco152 round 7 on round 6, written by eco/eco152_round7.tcl
swap _087802_ XNOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_SL
swap _089656_ OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_SL
swap _091113_ OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_SL
swap _109598_ OA332x1_ASAP7_75t_L OA332x1_ASAP7_75t_SL
swap _114268_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
swap _131342_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _131421_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _131469_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _131471_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _131489_ AO32x2_ASAP7_75t_L AO32x2_ASAP7_75t_SL
swap _131499_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _131510_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _131515_ OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_SL
swap _134004_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134005_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134270_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134272_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134402_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _134418_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _134419_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _134420_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _138802_ OA22x2_ASAP7_75t_R OA22x2_ASAP7_75t_SL
swap _138809_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _141769_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _141959_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _145043_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _145451_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _146217_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _146218_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _147319_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147321_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _147323_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _147325_ AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL
swap _147328_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _147346_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _147854_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _147857_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147862_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _147897_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _147898_ AO22x1_ASAP7_75t_R AO22x1_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[1\]\[15\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[2\]\[14\]$_DFF_P_} SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_SL
swap {u_corr.prod_bd_q\[3\]\[18\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[1\]\[15\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[1\]\[20\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[1\]\[22\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[0\].u_filter.pair_q\[3\]\[21\]$_DFF_P_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[3\]\[19\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[3\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[3\]\[21\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[3\]\[22\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.interpolated_q\[134\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.interpolated_q\[15\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_solver.ac_low_q\[21\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_solver.bf_high_q\[18\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap rebuffer5121 BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_SL
