# eco152 round 3 on round 2, written by eco/eco152_round3.tcl
swap _087802_ XNOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_SL
swap _110512_ INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap _146447_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap {u_output.u_reinterp.interpolated_q\[134\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap clkbuf_leaf_34__016557_ BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
swap rebuffer20316 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
