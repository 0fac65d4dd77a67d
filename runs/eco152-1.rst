eco152 round 1: every class at once
===================================

The list (``eco/eco152_round1.changes``, 393 lines) was written by
``eco/eco152_round1.tcl`` from eco148's layout at 657.9 ps, timed in the
router's timer with the parasitics of round 0's sign-off run
(``make eco152-list-1``), and laid by ``make eco152``. In its order:

* Threshold swaps by the repair: 82 cells, of which 12 slower ones were
  taken back. The worst path stayed at -15.8 ps, since it is SLVT already.
* Useful skew: 8 of the 54 clock leaves behind late captures took the next
  smaller tree buffer (BUFx16f to BUFx12f, BUFx12f to BUFx8).
* 34 scan flops of the register bridge became the SLVT x4 scan flop.
* Larger drives, six passes: 292 cells kept of those tried.

The generator read -8.2 ps and a TNS of -128 ps at the end, against -15.8 ps
and -1,401 ps at its start. Of the 321 cells whose pins changed shape, the
legalizer moved 223 (every other cell held its place), and 916 nets were
routed again, with no violation left.

Sign-off's slack check of the routed round (run eco152-r1,
``signoff run signoff/bdof_eco152.toml --only slack`` at 657.9 ps):

=================  ===========  ===========  ==========  ===========
mode, corner       setup WNS    setup TNS    failing     hold WNS
=================  ===========  ===========  ==========  ===========
func, SS           -11.2 ps     -270.4 ps    84          +17.2 ps
func, TT           +98.0 ps     0            0           +10.4 ps
func, FF           +138.5 ps    0            0           +3.0 ps
shift, SS          +85.2 ps     0            0           +17.2 ps
shift, TT          +252.0 ps    0            0           +10.4 ps
shift, FF          +347.7 ps    0            0           +3.0 ps
=================  ===========  ===========  ==========  ===========

Five worst setup paths, functional mode, SS::

    -11.2 ps  u_corr.column_q[0]/QN  ->  u_corr.grad_a_q[0][7]/D
    -8.7 ps  u_output.correct_y_q[7]/QN  ->  u_output.gen_correct_lane[3].u_correct.total_q[14]/D
    -8.7 ps  u_output.correct_y_q[7]/QN  ->  u_output.gen_correct_lane[0].u_correct.total_q[13]/D
    -8.6 ps  u_corr.grad_a_q[3][1]/QN  ->  u_corr.prod_ad_q[3][18]/D
    -8.3 ps  u_corr.grad_b_q[3][1]/QN  ->  u_corr.prod_ab_q[3][16]/D

Worst hold, FF::

    +3.0 ps  u_corr.window_q[111]/QN  ->  u_output.u_window.ring_q[1044]/SI

=======================  =========================================
footprint from the base  525 of 97,692 cells (0.54%), eco148 included
SLVT share               26.0%
equivalence              EQUIVALENT (``make eco152-round-1``)
verdict                  slack fails, 84 endpoints at SS
=======================  =========================================

The scan enable class is closed. What is left are register paths of all three
units, led by the correlation array's column select into its gradient
registers. Hold at FF fell from +4.9 to +3.0 ps on a scan path into the
output window, whose wires were routed again.
