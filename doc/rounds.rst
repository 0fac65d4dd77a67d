ECO rounds
==========

Every grade after the base is the routed base database changed by ECO rounds,
never a new implementation. ``eco148`` is the base with one timing round at
675.7 ps, ``eco152`` is ``eco148``'s layout with four more at 657.9 ps,
revision B is laid on each of the three grades as a functional round, and
revision C last as the reset round. The design plan (ECO revision, Netlist
revision B, Netlist revision C) gives their rules and the
integration notes (Grades and revisions) what they mean for the chip. This
page gives the slack of every round with the run that measured it; the runs
are listed in runs/README.rst.

Each round is a change list in ``eco/``, written by its generator from the
timing of the database before it and laid on a copy by ``eco/apply.tcl``,
which routes what changed. Slack is sign-off's (``signoff run --only
slack``), in functional mode: shift mode has over 85 ps at every corner in
every timing round. The footprint counts every cell changed from the
signed-off base. Rounds up to 4 were timed with ``scan_en`` free in
functional mode, as the constraints had it then; round 6 and the second
round 0 of ``eco152`` with it held low.

eco148
------

At 675.7 ps, on the routed base (constraints of release 1.1):

====================  =========================  ============  =======  =======================  =================  =====  ===========  ===============================
round                 setup WNS SS / TT / FF     setup TNS SS  failing  hold WNS SS / TT / FF    footprint          SLVT   equivalence  sign-off
====================  =========================  ============  =======  =======================  =================  =====  ===========  ===============================
0 (base at 675.7 ps)  -4.9 / +103.2 / +147.9 ps  -37.4 ps      27       +21.4 / +13.7 / +8.2 ps  0                  25.8%  EQUIVALENT   slack fails (eco148-0)
1                     +2.2 / +106.9 / +147.2 ps  0             0        +16.4 / +8.6 / +4.9 ps   0.14% (133 cells)  25.9%  EQUIVALENT   PASS (release-1.0, release-1.1)
====================  =========================  ============  =======  =======================  =================  =====  ===========  ===============================

The round and its sign-off are recorded in runs/eco148-0.rst and
runs/eco148-1.rst.

eco152
------

At its target of 657.9 ps, on ``eco148``'s layout:

======================================  ==========================  ============  =======  =======================  ============================  =====  ===========  ======================================================
round                                   setup WNS SS / TT / FF      setup TNS SS  failing  hold WNS SS / TT / FF    footprint                     SLVT   equivalence  sign-off
======================================  ==========================  ============  =======  =======================  ============================  =====  ===========  ======================================================
0 (eco148 at 657.9 ps)                  -15.6 / +96.2 / +138.3 ps   -1,215 ps     184      +16.4 / +8.6 / +4.9 ps   0.14% (133 cells)             25.9%  EQUIVALENT   slack fails (eco152-0)
1                                       -11.2 / +98.0 / +138.5 ps   -270.4 ps     84       +17.2 / +10.4 / +3.0 ps  0.54% (525 cells)             26.0%  EQUIVALENT   slack fails (eco152-1)
2                                       -3.5 / +97.0 / +138.3 ps    -62.3 ps      32       +12.7 / +8.2 / +3.0 ps   1.10% (1,073 cells)           26.6%  EQUIVALENT   slack fails (eco152-2)
3                                       -2.6 / +97.7 / +138.4 ps    -67.4 ps      46       +12.7 / +8.2 / +3.0 ps   1.22% (1,193 cells)           26.6%  EQUIVALENT   slack fails (eco152-3); PASS at 666.7 ps (release-1.1)
4, not kept                             -3.5 / +98.4 / +138.6 ps    -60.8 ps      39       +12.7 / +8.2 / +3.0 ps   1.23% (1,200 cells, 2 added)  26.6%  EQUIVALENT   slack fails (eco152-4)
0 again: round 3, ``scan_en`` held low  -1.2 / +102.2 / +138.4 ps   -1.2 ps       1        +12.7 / +8.2 / +3.0 ps   1.22% (1,193 cells)           26.6%  EQUIVALENT   slack fails (eco152-t0)
6, on round 3                           +0.02 / +102.3 / +138.6 ps  0             0        +12.7 / +8.2 / +3.0 ps   1.23% (1,197 cells)           26.6%  EQUIVALENT   slack passes (eco152-r6)
======================================  ==========================  ============  =======  =======================  ============================  =====  ===========  ======================================================

Round 5 was written and not laid. Round 7, round 6's generator on round 6,
found no gain on the worst path and was not laid. The records
(runs/eco152-0.rst to eco152-4.rst and runs/eco152-6.rst) give the worst
paths of each round. Up to round 4, 45 of the late endpoints were
``scan_en`` into the register bridge's ``csr_clk`` scan flops, under the
crossing bound of one ``clk`` period, and into the correlation array's clock
gate, so the revision was graded at 1.50 GHz in release 1.1. With
``scan_en`` held low in functional timing, one register path was left on
round 3 (the column select into a gradient register, -1.2 ps), and round 6
met it with four cell swaps. ``eco152`` is now configured, checked and
handed off at 657.9 ps; the grade's configuration and the target's pending
row are gone. Its setup margin at SS after round 6 was 0.02 ps.

Removing ``scan_en`` from functional timing moved each grade's worst
functional path (runs/constraints-1.rst, runs/eco152-6.rst): the base's from
``scan_en`` into the register bridge (+15.0 ps) to the solver's reciprocal
into ``y_low_q`` (+22.8 ps); ``eco148``'s stays the column select into a
gradient register in the correlation array (+2.2 ps), where ``scan_en`` had
followed at +3.1 ps; and ``eco152``'s moved from ``scan_en`` to the
correlation array's column select into a gradient register.

Functional round: revision B
----------------------------

Revision B's counter is laid last on each grade's routed layout, after its
timing rounds: a patch of 401 cells (58 flops) placed in free sites, each
flop on an existing leaf net of its own unit's clock branch and stitched
into a ``clk`` chain (chains 7, 10 and 12 grow by 15, 32 and 11 flops, chain
15 is unchanged), then two repair rounds at the grade's period
(runs/functional-1.rst). Slack is sign-off's (runs fn-*grade*-*round*,
stopped after the functional reports, so a dash marks a figure they had not
written; round 3 is run signoff-4, whose figures release-1.3 gave again).
The footprint counts from the signed-off base over all rounds of the grade.

======  =====================  ===========================  =======  =======================  =================  =====  ========================  ================
grade   round                  setup WNS SS / TT / FF       failing  hold WNS SS / TT / FF    footprint          SLVT   equivalence               sign-off
======  =====================  ===========================  =======  =======================  =================  =====  ========================  ================
base    1, the patch           -157.9 / +107.4 / +161.5 ps  45       +21.4 / +13.7 / +5.1 ps  0.41% (401 cells)                                   slack fails
base    2, buffers and sizing  -18.8 / +124.9 / +161.1 ps   14       +21.4 / +13.7 / +4.7 ps  0.44% (433)                                         slack fails
base    3, flavours and sizes  +12.2 / +125.4 / +161.6 ps   0        +21.4 / +13.7 / +4.8 ps  0.44% (433)        25.9%  EQUIVALENT to revision B  PASS (signoff-4)
eco148  1                      -187.2 / +79.5 / +146.9 ps   40       +20.1 / +11.7 / +4.6 ps  0.55% (534)                                         slack fails
eco148  2                      -14.2 / +111.8 / +147.2 ps   9        +20.1 / +11.7 / -        0.58% (567)                                         slack fails
eco148  3                      +4.8 / +110.7 / +147.0 ps    0        +20.1 / +11.7 / +4.7 ps  0.76% (738)        26.1%  EQUIVALENT to revision B  PASS (signoff-4)
eco152  1                      -203.9 / +69.1 / +138.3 ps   38       +12.7 / +8.3 / +3.0 ps   1.64% (1,598)                                       slack fails
eco152  2                      -28.7 / +102.1 / +139.0 ps   10       +12.7 / +8.3 / +3.0 ps   1.67% (1,631)                                       slack fails
eco152  3                      +4.3 / +102.1 / +138.1 ps    0        +12.7 / +8.3 / +3.0 ps   1.81% (1,767)      26.8%  EQUIVALENT to revision B  PASS (signoff-4)
======  =====================  ===========================  =======  =======================  =================  =====  ========================  ================

Every round routed with no router violation, and round 1 moved no placed
cell. In all three grades the late paths of rounds 1 and 2 ended at the
register block's counter in the north-west corner, most of them from the
output buffer at the middle of the south edge, about 210 um away. Against
revision A's RTL the equivalence of the base finds no proof (INCONCLUSIVE),
as its bad case requires (integration notes, Known limitations).

In the placement picture of the README (runs/placement.png, the base's
revision B layout that signoff-4 signed off), the functional round's 426
cells sit beside the output stage, output buffer and register block cells
that they connect to, and do not change the picture visibly. The routed
layout of revision A's base is in runs/final-layout.png.

Reset round: revision C
-----------------------

Revision C's reset changes are laid last on each grade's functional round
layout: one moved pin and seven cells, with no repair round
(runs/reset-1.rst). Slack is that of the whole sign-off run release-1.4. The
footprint counts from the signed-off base over all rounds of the grade.

======  ==========================  =======================  =================  =====  ========================  ==================
grade   setup WNS SS / TT / FF      hold WNS SS / TT / FF    footprint          SLVT   equivalence               sign-off
======  ==========================  =======================  =================  =====  ========================  ==================
base    +12.3 / +125.3 / +161.3 ps  +21.4 / +13.7 / +4.8 ps  0.45% (440 cells)  25.9%  EQUIVALENT to revision C  PASS (release-1.4)
eco148  +4.8 / +112.7 / +146.8 ps   +20.1 / +11.7 / +4.7 ps  0.76% (745)        26.1%  EQUIVALENT to revision C  PASS (release-1.4)
eco152  +3.8 / +102.1 / +138.4 ps   +12.7 / +8.3 / +3.0 ps   1.82% (1,774)      26.8%  EQUIVALENT to revision C  PASS (release-1.4)
======  ==========================  =======================  =================  =====  ========================  ==================

Against the functional round's sign-off (signoff-4), setup at SS moved by
+0.1, 0 and -0.5 ps and hold at FF by at most 0.1 ps, and every grade routed
with no router violation.

