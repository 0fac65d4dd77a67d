# functional round's repair on base, written by eco/functional_repair.tcl
swap {u_csr.reinterp\[7\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[8\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[9\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[10\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[14\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[15\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[16\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[17\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[18\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[21\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[22\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[23\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[24\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[25\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[26\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_csr.reinterp\[27\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[1\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_outbuf.sent_reinterp\[4\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap eco_reinterp_498 AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap eco_reinterp_513 AND3x2_ASAP7_75t_L AND3x2_ASAP7_75t_SL
swap eco_reinterp_565 OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap eco_reinterp_568 NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_SL
swap eco_reinterp_569 OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_SL
swap eco_reinterp_571 AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap eco_reinterp_574 NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_SL
swap eco_reinterp_576 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_589 AND3x1_ASAP7_75t_R AND3x1_ASAP7_75t_SL
swap eco_reinterp_591 NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_SL
swap eco_reinterp_592 AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
swap eco_reinterp_594 AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap eco_reinterp_595 NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap eco_reinterp_598 OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_SL
swap eco_reinterp_600 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_605 AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_SL
swap eco_reinterp_606 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap eco_reinterp_610 AO33x2_ASAP7_75t_L AO33x2_ASAP7_75t_SL
swap eco_reinterp_619 AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
swap eco_reinterp_621 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_628 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_630 INVxp67_ASAP7_75t_R INVxp67_ASAP7_75t_SL
swap eco_reinterp_631 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_635 INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap eco_reinterp_636 OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap eco_reinterp_639 AO33x2_ASAP7_75t_L AO33x2_ASAP7_75t_SL
swap eco_reinterp_650 AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
