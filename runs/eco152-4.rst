eco152 round 4: load split, not kept
====================================

Round 4 gave the scan enable pins drivers of their own. ``eco/eco152_round4.tcl``
copies a buffer or inverter of the scan enable tree beside a late load and
moves that load to the copy, kept if the summed shortfall under 4 ps shrinks.
Two copies stood (one of the BUFx12f in the tree's fourth stage, for the
branch of ten bridge flops, and one of a second buffer), and the repair took
seven side loads down.
The copies' nets have no parasitics in the generator, and moving a load onto
a net makes the timer estimate the whole net again, so most splits read worse
there than they are.

Sign-off's slack check of the routed round (run eco152-r4):

=================  ===========  ===========  ==========  ===========
mode, corner       setup WNS    setup TNS    failing     hold WNS
=================  ===========  ===========  ==========  ===========
func, SS           -3.5 ps      -60.8 ps     39          +12.7 ps
func, TT           +98.4 ps     0            0           +8.2 ps
func, FF           +138.6 ps    0            0           +3.0 ps
shift, SS          +85.1 ps     0            0           +12.7 ps
shift, TT          +252.0 ps    0            0           +8.2 ps
shift, FF          +347.6 ps    0            0           +3.0 ps
=================  ===========  ===========  ==========  ===========

Five worst setup paths, functional mode, SS::

    -3.5 ps  scan_en  ->  u_csr_bridge.reg_rdata[27]/SE
    -3.3 ps  scan_en  ->  u_csr_bridge.reg_rdata[24]/SE
    -2.8 ps  scan_en  ->  u_csr_bridge.reg_rdata[20]/SE
    -2.8 ps  scan_en  ->  u_csr_bridge.acc_wdata[27]/SE
    -2.6 ps  scan_en  ->  u_csr_bridge.reg_rdata[19]/SE

Worst hold, FF::

    +3.0 ps  u_corr.window_q[111]/QN  ->  u_output.u_window.ring_q[1044]/SI

=======================  =========================================
footprint from the base  1,200 cells (1.23%), 2 added
SLVT share               26.6%
equivalence              EQUIVALENT (``make eco152-round-4``)
verdict                  slack fails, 39 endpoints at SS
=======================  =========================================

The split branch gained 0.8 to 3.6 ps, but the branch of ``reg_rdata`` lost
1.2 ps to the extra load in front of it, and the worst slack fell from -2.6
to -3.5 ps. The round is not kept: eco152 ends at round 3
(``ECO152_ROUNDS`` in ``eco/eco152.mk``).

We then matched the generator's start of ``scan_en`` to sign-off's by
raising its input delay 3.5 ps (``eco/eco152_round5.tcl``, not laid). It
read -3.7 ps on round 4's layout, as sign-off did, and the repair's sizing,
swaps and larger drives reached only -2.6 ps. No change of size or flavour
is left on these paths, so the target needs a different scan enable tree,
which a timing ECO on a frozen layout doesn't give.
