eco148 round 1: threshold swaps and the register bridge's scan flops
=====================================================================

Round 1 is the change list ``eco/eco148_round1.changes``, written by
``eco/eco148_round1.tcl`` and laid on a copy of the routed base by
``eco/apply.tcl`` (``make eco148``). The generator reads the base database
with the parasitics that the round-0 sign-off run extracted, because the two
timers then agree within about 1 ps, where the router's own extraction read
the solver's paths 7 ps worse and the scan enable into the clock gates 3 ps
better. It aims for 3 ps of setup slack.

What the round does
-------------------

1. A setup repair that may only change a cell for another of the same
   footprint, so nothing moves. Most changes give a cell its faster flavour.
   The repair also gave 17 cells a slower flavour to unload a late net, and
   the generator takes those back and keeps them as they were, because on
   the first try such a swap on the scan enable tree cost the clock gates'
   enable 9 ps at sign-off.
2. The register bridge's csr_clk flops whose scan enable still misses become
   the SLVT x4 scan flop, whose scan enable setup is the shortest. Six scan
   enable pins that still missed were taken off their last buffer and put on
   the net ahead of it, which has the same polarity. This runs twice.
3. The repair once more, for paths that the larger flops' clock pins moved.

The apply script checks every line against the database before it changes
anything, so the list only fits the base it was written for. It then
legalizes the changed cells with every other cell locked, routes the nets of
every changed pin again incrementally, and puts the fill back. The router
ended with 0 violations. The final report, GDS merge and extraction then run
as for the base.

========================================  ========
change                                    cells
========================================  ========
flavour swapped, same cell                94
other size or flop of the same footprint  39
  of which moved by legalization          25
pins moved to another net                 6
cells added or removed                    0
changed in all                            133
share of the base's 97,692 cells          0.14%
========================================  ========

The SLVT share of the ECO layout is 25.9%, against 25.8% in the base and the
cap of 32%.

The first whole run and its fix
-------------------------------

The first list of this round (104 cells) passed every timing check, but the
first whole sign-off run of the eco148 configuration failed one item of its
``sdc`` check::

    FAIL  sdc          22 of 23 items passed
            fail uncertainty/func: clk setup: 0.020271 ns (above 0 and at least 0.0211)

The constraints set the setup uncertainty to 3% of the period, 20.3 ps at
675.7 ps, while the limits hold both revisions to at least 21.1 ps, 3% of the
base period. The constraints now take the larger of the two. The base keeps
exactly its 21.126 ps, and its rebuilt layout is bit for bit the signed-off
one (same DEF digest). The generator then wrote the list again at 21.1 ps,
which took 29 more swaps. That whole run also wrote the revision's figures to
runs/signoff.csv.

Slack
-----

From the sign-off checks of the eco148 configuration on the final list's
layout (``signoff run signoff/bdof_eco148.toml --only slack,sdc,frozen,routing``,
CLK_PERIOD_PS = 675.7):

=================  ===========  ==========  ===========  ===========  ==========
mode, corner       setup WNS    setup TNS   failing      hold WNS     failing
=================  ===========  ==========  ===========  ===========  ==========
func, SS           +2.2 ps      0           0            +16.4 ps     0
func, TT           +106.9 ps    0           0            +8.6 ps      0
func, FF           +147.2 ps    0           0            +4.9 ps      0
shift, SS          +103.1 ps    0           0            +16.4 ps     0
shift, TT          +269.9 ps    0           0            +8.6 ps      0
shift, FF          +365.5 ps    0           0            +4.9 ps      0
=================  ===========  ==========  ===========  ===========  ==========

Before and after at SS, functional mode (round 0 at 20.3 ps of uncertainty,
round 1 at 21.1 ps):

=============  ===========  ==========  ==========  ===========
round          setup WNS    setup TNS   failing     hold at FF
=============  ===========  ==========  ==========  ===========
0 (base)       -4.9 ps      -37.4 ps    27          +8.2 ps
1              +2.2 ps      0           0           +4.9 ps
=============  ===========  ==========  ==========  ===========

Five worst setup paths at SS, functional mode::

    +2.2 ps  u_corr.column_q[1]/QN -> u_corr.grad_a_q[0][7]/D
    +2.3 ps  u_solver.norm_c_q[2]/QN -> u_solver.ce_low_q[17]/D
    +3.1 ps  scan_en -> u_csr_bridge.reg_rdata[11]/SE
    +3.1 ps  scan_en -> u_csr_bridge.reg_rdata[14]/SE
    +3.3 ps  u_solver.recip_q[2]/QN -> u_solver.y_low_q[26]/D

Worst hold path at FF, both modes::

    +4.9 ps  u_csr_bridge.acc_wdata[27]/QN -> u_csr_bridge.acc_wdata[28]/SI

The hold at FF fell from +8.2 ps to +4.9 ps on scan chain 15, where an x4
SLVT flop now launches into its neighbour's scan input. No hold buffer was
needed.

The frozen check compared the layout with the base's routed DEF and found the
logic, pins, pin order, outline and clock tree unchanged. The project's ECO
check counts 133 changed cells (0.14%), an unchanged clock tree and unchanged
macros and supply wiring, and the SLVT share is 25.9%. The equivalence check proved the
netlists of both lists equal to the frozen RTL (EQUIVALENT, with scan_en held
low as for the base), the final one again in the release run. The whole sign-off of the final list is the
release run (release-1.0.rst).
