Sign-off of the base revision
=============================

``signoff run signoff/bdof.toml -j 8 --record`` on the layout of commit
6ba1446 (RTL of commit 3f0dd4c), after the constraint fixes and the denser
upper grid that the first whole run called for, took 34 minutes 52 seconds.

::

    SIGNOFF PASS bdof: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ==========  ==========  ==========
figure                                SS          TT          FF
====================================  ==========  ==========  ==========
setup slack, functional               +15.0 ps    +120.3 ps   +161.3 ps
hold slack, functional                +21.4 ps    +13.7 ps    +8.2 ps
setup slack, shift                    +132.0 ps   +298.7 ps   +394.3 ps
hold slack, shift                     +21.4 ps    +13.7 ps    +8.2 ps
====================================  ==========  ==========  ==========

Other figures: 78,377 synthesized cells, 97,692 placed cells without fill,
68.8% utilization of a 27,688 um2 core in a 29,220 um2 die, 595 mm of wire,
230.3 mW at the slow corner, static drop 1.93% on VDD and 1.79% on VSS,
clock latency 250 ps with 16.7 ps of skew, clock-pin slew 37.5 ps at the
typical corner, port skew 9.4 ps, and ``block_rate`` 256.

The run wrote runs/signoff.csv. Notes that the run printed and that qualify
these figures: the register files' timing views are typical only, so paths
through them and their power are estimates; equivalence and the RTL check
compare with ``scan_en`` held at 0; 2,342 of 49,273 RTL compare points rest
on 20,000 random cycles rather than a proof (the correlation array's lane
sums); the DRC deck ran on 60 of the die's 300 windows; 36,210 markers lie in
rules that stock blocks break too and are not judged.

Worst paths
-----------

The five worst setup paths at SS in functional mode, and the worst hold path
at FF, from the run's timing reports::

    setup, func, SS
    +15.0 ps  scan_en -> u_csr_bridge.acc_we/SE
    +15.0 ps  scan_en -> u_csr_bridge.acc_wdata[11]/SE
    +15.1 ps  scan_en -> u_csr_bridge.acc_wdata[3]/SE
    +15.1 ps  scan_en -> u_csr_bridge.acc_wdata[23]/SE
    +15.2 ps  scan_en -> u_csr_bridge.acc_wdata[21]/SE

    setup, shift, SS
    +132.0 ps  u_csr_bridge.acc_addr[6]/QN -> u_csr.blocks[2]/D

    hold, func and shift, FF
    +8.2 ps  u_corr.prod_ab_q[3][4]/QN -> u_corr.prod_ab_q[2][4]/SI

The functional paths are the scan enable's crossing bound into the register
bridge's csr_clk flops, which eco148-0.rst explains. The worst
register-to-register path at SS has +22.8 ps (``u_solver.recip_q[2]`` to
``u_solver.y_low_q[28]``).
