eco152 round 2: swaps one cell at a time and finer skew
=======================================================

The repair's own threshold swaps stopped in round 1 where it judged them not
worth their cost. ``eco/eco152_round2.tcl`` times each swap on its own
instead, with the parasitics of round 1's sign-off run, and keeps it if its
endpoint gains 0.2 ps without loss elsewhere and hold at FF stays at 3 ps at
least. It took 585 cells to SLVT. Useful skew then tried every LVT buffer from
x6f to x24 at the leaves, none wider than the leaf's own, and moved three of
them (BUFx16f to BUFx12, BUFx12f to BUFx6f and to BUFx8). Larger drives took
27 cells. The list has 611 lines, and the generator read -1.5 ps at its end.
Legalization moved 15 cells and 45 nets were routed again, with no violation
left.

Sign-off's slack check of the routed round (run eco152-r2):

=================  ===========  ===========  ==========  ===========
mode, corner       setup WNS    setup TNS    failing     hold WNS
=================  ===========  ===========  ==========  ===========
func, SS           -3.5 ps      -62.3 ps     32          +12.7 ps
func, TT           +97.0 ps     0            0           +8.2 ps
func, FF           +138.3 ps    0            0           +3.0 ps
shift, SS          +85.2 ps     0            0           +12.7 ps
shift, TT          +252.1 ps    0            0           +8.2 ps
shift, FF          +347.7 ps    0            0           +3.0 ps
=================  ===========  ===========  ==========  ===========

Five worst setup paths, functional mode, SS::

    -3.5 ps  scan_en  ->  u_csr_bridge.acc_wdata[21]/SE
    -3.4 ps  scan_en  ->  u_csr_bridge.acc_wdata[3]/SE
    -3.4 ps  scan_en  ->  u_csr_bridge.acc_wdata[18]/SE
    -3.4 ps  scan_en  ->  u_csr_bridge.acc_wdata[23]/SE
    -3.3 ps  scan_en  ->  u_csr_bridge.acc_wdata[24]/SE

Worst hold, FF::

    +3.0 ps  u_corr.window_q[111]/QN  ->  u_output.u_window.ring_q[1044]/SI

=======================  =========================================
footprint from the base  1,073 cells (1.10%)
SLVT share               26.6%
equivalence              EQUIVALENT (``make eco152-round-2``)
verdict                  slack fails, 32 endpoints at SS
=======================  =========================================

The register paths are within 2.5 ps. The scan enable came back: 30 register
bridge pins and the correlation array's clock gate miss by up to 3.5 ps,
where the generator read -0.5 ps. This timer gives the ``scan_en`` port no
delay through its driving cell (sign-off: 11.1 ps) and takes a reference
register 7.6 ps later for its budget, so it reads these paths 3.0 ps better
than sign-off does.
