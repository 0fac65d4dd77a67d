eco152 round 3: smaller side loads and a margin
===============================================

The last late register paths share their nets with many other loads (the
column select of the correlation array reaches 49 of them through one
INVx11). ``eco/eco152_round3.tcl`` first lets the repair size cells down
as well as up, which took nine side loads down and brought the generator's
worst slack from -2.7 to +0.7 ps. Swaps, skew and larger drives then worked
on every path under 3 ps (register paths) or 6 ps (the scan enable, for the
3 ps that the timer reads too well). The list has 125 lines. Legalization
moved 73 cells and 319 nets were routed again, with no violation left.

Sign-off's slack check of the routed round (run eco152-r3):

=================  ===========  ===========  ==========  ===========
mode, corner       setup WNS    setup TNS    failing     hold WNS
=================  ===========  ===========  ==========  ===========
func, SS           -2.6 ps      -67.4 ps     46          +12.7 ps
func, TT           +97.7 ps     0            0           +8.2 ps
func, FF           +138.4 ps    0            0           +3.0 ps
shift, SS          +85.1 ps     0            0           +12.7 ps
shift, TT          +252.0 ps    0            0           +8.2 ps
shift, FF          +347.7 ps    0            0           +3.0 ps
=================  ===========  ===========  ==========  ===========

Five worst setup paths, functional mode, SS::

    -2.6 ps  scan_en  ->  u_csr_bridge.acc_wdata[21]/SE
    -2.6 ps  scan_en  ->  u_csr_bridge.acc_wdata[3]/SE
    -2.6 ps  scan_en  ->  u_corr.u_clock_gate.u_icg/SE
    -2.5 ps  scan_en  ->  u_csr_bridge.acc_wdata[18]/SE
    -2.5 ps  scan_en  ->  u_csr_bridge.acc_wdata[23]/SE

Worst hold, FF::

    +3.0 ps  u_corr.window_q[111]/QN  ->  u_output.u_window.ring_q[1044]/SI

=======================  =========================================
footprint from the base  1,193 cells (1.22%)
SLVT share               26.6%
equivalence              EQUIVALENT (``make eco152-round-3``)
verdict                  slack fails at 657.9 ps, 46 endpoints at SS
=======================  =========================================

One register path is left (-1.2 ps, the column select into
``grad_a_q[1][8]``). The other 45 are ``scan_en`` into the register
bridge's csr_clk flops and into the correlation array's clock gate. In
functional mode ``scan_en`` starts 40% of the period after the registers'
mean clock arrival (273 ps at SS), and its bridge paths end under the
crossing bound of one period that ignores clock latency, so about 95 ps remain
for a five-stage SLVT tree and the SE setup of an SLVT x4
flop (27.5 ps). Every cell on those paths is SLVT and the flops are the
fastest there are.

This is the revision's last round. Its layout signs off at 1.50 GHz
(666.7 ps) with +2.6 ps, and at 1.51 GHz (662.3 ps) one bridge pin misses by
0.009 ps (runs grade-667 and grade-662, ``--only slack``).
