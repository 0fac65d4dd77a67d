# eco152 round 6 on round 3, written by eco/eco152_round6.tcl
swap _131268_ AO32x1_ASAP7_75t_SL AO32x2_ASAP7_75t_SL
swap _132686_ INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_R
swap _146438_ XOR2x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L
swap {u_corr.grad_a_q\[1\]\[8\]$_DFF_P_} SDFHx4_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
