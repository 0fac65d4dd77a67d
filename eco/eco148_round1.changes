# eco148 round 1 on the routed base, written by eco/eco148_round1.tcl
swap _088307_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _088350_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
swap _088389_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
swap _106353_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _106387_ INVxp67_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap _106393_ OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_SL
swap _106409_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _106750_ INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_L
swap _107363_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _107371_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _107381_ INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap _110263_ NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L
swap _117917_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _118055_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _118065_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _118067_ XOR2x2_ASAP7_75t_R XOR2x2_ASAP7_75t_L
swap _126070_ INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_L
swap _126073_ XNOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_L
swap _126078_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _126187_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _126221_ AND3x1_ASAP7_75t_R AND3x1_ASAP7_75t_L
swap _126403_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _126495_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _126505_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _126520_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126525_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _126527_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _126529_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126556_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126568_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _126576_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _126835_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
swap _126871_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _126874_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126879_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126880_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126881_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
swap _126886_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126894_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
swap _126905_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _126906_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126923_ NAND2xp67_ASAP7_75t_L NAND2xp67_ASAP7_75t_SL
swap _126928_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _126977_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _127015_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
swap _127040_ AO222x2_ASAP7_75t_R AO222x2_ASAP7_75t_L
swap _127041_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _127637_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _127728_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _127729_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _127792_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _127877_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
swap _127880_ OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_L
swap _127888_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _127905_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L
swap _127962_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_L
swap _129482_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _131283_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _131285_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _131480_ INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap _131485_ INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_L
swap _132451_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
swap _132458_ MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L
swap _132461_ NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L
swap _133723_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
swap _134101_ OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_L
swap _135735_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _137937_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _137939_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _140017_ MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L
swap _141000_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _141008_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _141241_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _141245_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _141247_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141252_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _141272_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
swap _141320_ NAND2xp67_ASAP7_75t_R NAND2xp67_ASAP7_75t_L
swap _141332_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _141372_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _141375_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _141399_ AO221x1_ASAP7_75t_R AO221x1_ASAP7_75t_L
swap _141400_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_SL
swap _141415_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _141822_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L
swap _141823_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _145783_ NAND2x1_ASAP7_75t_L NAND2xp67_ASAP7_75t_SL
swap _146029_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _147539_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _147710_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _147967_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _147976_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _148396_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _148564_ NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L
swap _148571_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _148573_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _148606_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap rebuffer1658 INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_L
swap {u_corr.grad_a_q\[2\]\[7\]$_DFF_P_} SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[0\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[11\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[16\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[18\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[20\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[21\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[22\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[23\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[24\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[27\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[31\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[3\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[4\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[5\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[6\]$_DFFE_PP_} SDFHx1_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[7\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[8\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_we$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.capture$_SDFF_PP0_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[0\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[20\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[24\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[27\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[31\]$_DFFE_PP_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[4\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[6\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[7\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[9\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap rebuffer12502 INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_L
swap remap15166 OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap remap15223 AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap rebuffer15523 INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_SL
swap rebuffer15551 INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_L
swap rebuffer20461 INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_L
move {u_csr_bridge.acc_addr\[1\]$_DFFE_PP_} SE net19564 net23572
move {u_csr_bridge.acc_addr\[3\]$_DFFE_PP_} SE net19560 net23574
move {u_csr_bridge.acc_addr\[4\]$_DFFE_PP_} SE net19575 net23567
move {u_csr_bridge.acc_addr\[5\]$_DFFE_PP_} SE net19575 net23567
move {u_csr_bridge.acc_addr\[6\]$_DFFE_PP_} SE net19547 net23567
move {u_csr_bridge.acc_addr\[7\]$_DFFE_PP_} SE net19563 net23574
