# functional round's repair on eco152, written by eco/functional_repair.tcl
net net37159
add hold39982 HB1xp67_ASAP7_75t_R 12204 112860
connect hold39982 A _002207_
connect hold39982 Y net37159
swap _086624_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
swap _086657_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_R
swap _087802_ XNOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_SL
swap _087981_ NAND2x2_ASAP7_75t_SL NAND2x1p5_ASAP7_75t_L
swap _089656_ OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_SL
swap _090338_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
swap _090346_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _091113_ OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_SL
swap _109193_ XNOR2x1_ASAP7_75t_SL XNOR2x2_ASAP7_75t_SL
swap _109203_ OR2x4_ASAP7_75t_SL OR2x6_ASAP7_75t_SL
swap _109672_ INVx3_ASAP7_75t_SL INVx2_ASAP7_75t_L
swap _109707_ OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_SL
swap _109743_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _109744_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _110175_ INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_R
swap _110193_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _110204_ INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap _110212_ OA332x1_ASAP7_75t_L OA332x1_ASAP7_75t_SL
swap _110230_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _110250_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _110266_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _110336_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _112733_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
swap _112934_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _113092_ OA33x2_ASAP7_75t_L OA33x2_ASAP7_75t_SL
swap _114268_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
swap _131330_ XOR2x1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R
swap _131467_ OAI21x1_ASAP7_75t_R OAI21xp5_ASAP7_75t_L
swap _131469_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _131470_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _131475_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _131487_ XNOR2x1_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R
swap _131512_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _133822_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _133892_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _133900_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _134004_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134005_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134270_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134272_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134324_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134402_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _134418_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _134419_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _134420_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _138478_ XNOR2x1_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R
swap _138494_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _138506_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _138714_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _138802_ OA22x2_ASAP7_75t_R OA22x2_ASAP7_75t_SL
swap _138809_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _139294_ OA332x1_ASAP7_75t_R OA332x1_ASAP7_75t_SL
swap _139295_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap _139296_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_SL
swap _140104_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _140153_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_SL
swap _140154_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_SL
swap _140155_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL
swap _140162_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _140163_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _141769_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _141959_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _142146_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _142150_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _142151_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _142304_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _142306_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _142310_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _142311_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _142739_ OA332x1_ASAP7_75t_R OA332x1_ASAP7_75t_SL
swap _142740_ OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_SL
swap _145013_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _145014_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _145015_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_R
swap _145043_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _145256_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _145260_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _145261_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _145451_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _145454_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _146217_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _146218_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _146325_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _146327_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _146328_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _146437_ XOR2xp5_ASAP7_75t_R XOR2x2_ASAP7_75t_R
swap _147152_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _147250_ XNOR2x1_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R
swap _147284_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _147285_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _147319_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147321_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _147323_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _147325_ AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL
swap _147328_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _147346_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _147854_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _147857_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147862_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _147982_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _147983_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _148198_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_SL
swap _148209_ OAI21x1_ASAP7_75t_R OAI21xp5_ASAP7_75t_SL
swap _148443_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _148444_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _148506_ AOI21x1_ASAP7_75t_L AOI21xp33_ASAP7_75t_R
swap {u_csr_bridge.u_request_sync.q$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL
swap {u_corr.prod_aa_q\[3\]\[14\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_corr.prod_bd_q\[2\]\[11\]$_DFF_P_} SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_SL
swap {u_corr.prod_bd_q\[2\]\[18\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_corr.prod_bd_q\[3\]\[18\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.window_q\[677\]$_DFFE_PP_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.half_of_q\[0\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.ob_wdata\[1\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.ob_wdata\[31\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.ob_wdata\[3\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[1\]\[15\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[1\]\[20\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[1\]\[22\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[1\].u_filter.pair_q\[2\]\[21\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[0\].u_filter.pair_q\[3\]\[21\]$_DFF_P_} SDFHx4_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[3\]\[19\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[3\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[3\]\[21\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[3\]\[22\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.interpolated_q\[134\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.interpolated_q\[15\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_solver.ac_low_q\[21\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_solver.bf_high_q\[18\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap rebuffer5059 INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_L
swap rebuffer8312 INVx3_ASAP7_75t_SL INVx1_ASAP7_75t_L
swap rebuffer8338 INVx4_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer8657 INVx5_ASAP7_75t_SL INVx3_ASAP7_75t_L
swap rebuffer8779 INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_SL
swap rebuffer12508 INVx4_ASAP7_75t_SL INVx3_ASAP7_75t_L
swap rebuffer14414 BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_SL
swap remap29254 NOR3x1_ASAP7_75t_SL NOR3xp33_ASAP7_75t_SL
swap hold36062 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[4\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx4_ASAP7_75t_R
swap eco_reinterp_484 OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_L
swap eco_reinterp_496 OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap eco_reinterp_523 OAI21x1_ASAP7_75t_R OAI21xp33_ASAP7_75t_R
swap eco_reinterp_537 AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap eco_reinterp_538 NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_L
swap eco_reinterp_552 AND3x4_ASAP7_75t_SL AND3x2_ASAP7_75t_SL
swap eco_reinterp_595 NOR2x2_ASAP7_75t_SL NOR2xp67_ASAP7_75t_SL
swap eco_reinterp_602 OAI22x1_ASAP7_75t_R OAI22xp33_ASAP7_75t_R
swap eco_reinterp_643 INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap functional_long39998 BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
swap functional_long39999 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
move {u_output.u_reinterp.column_store_q\[532\]$_DFFE_PP_} SI _002207_ net37159
