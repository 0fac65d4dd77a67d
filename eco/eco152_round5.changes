# eco152 round 5 on round 4, written by eco/eco152_round5.tcl
swap rebuffer14921 INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL
swap rebuffer22281 INVx1_ASAP7_75t_SL INVxp33_ASAP7_75t_SL
swap rebuffer23788 INVx11_ASAP7_75t_SL INVx8_ASAP7_75t_SL
