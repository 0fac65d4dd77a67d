eco148 round 0: the routed base at 675.7 ps
===========================================

Before any change we timed the signed-off base layout (commit 6ba1446's flow,
RTL of 3f0dd4c) at the eco148 period. The run was the sign-off's slack check,
``signoff run --only slack``, on the base configuration with ``CLK_PERIOD_PS``
set to 675.7 in both modes, so that the clock uncertainty, the port budgets
and the crossing bounds all follow the shorter period. Parasitics were
extracted afresh by the sign-off run.

=================  ===========  ===========  ==========  ===========  ==========
mode, corner       setup WNS    setup TNS    failing     hold WNS     failing
=================  ===========  ===========  ==========  ===========  ==========
func, SS           -4.9 ps      -37.4 ps     27          +21.4 ps     0
func, TT           +103.2 ps    0            0           +13.7 ps     0
func, FF           +147.9 ps    0            0           +8.2 ps      0
shift, SS          +103.5 ps    0            0           +21.4 ps     0
shift, TT          +270.2 ps    0            0           +13.7 ps     0
shift, FF          +365.8 ps    0            0           +8.2 ps      0
=================  ===========  ===========  ==========  ===========  ==========

Recovery, removal and the output checks pass in every mode and corner. So
only functional setup at the slow corner fails, on 27 of 47,118 endpoints.

Paths by class
--------------

Endpoints of functional setup at SS with less than 10 ps of slack:

==============================================  ===========  =======  ==========
class                                           under 10 ps  failing  worst
==============================================  ===========  =======  ==========
scan_en into the register bridge's csr_clk      68           24       -2.1 ps
flops (crossing bound)
register to register, solver                    30           3        -4.9 ps
register to register, output stage              27           0        +1.2 ps
register to register, correlation array         19           0        +1.5 ps
==============================================  ===========  =======  ==========

No register-file read, no port interface other than ``scan_en`` and no
clock-domain crossing of the register bridge's own data comes within 10 ps.

The solver's three failing paths run from ``recip_q`` and ``det_q`` through the
reciprocal multiply into ``y_low_q`` and ``recip_q``, with LVT and RVT cells in
the adder tail. The ``scan_en`` paths are a quirk of the constraints. In
functional mode ``scan_en`` has the 40% budget of a ``clk`` input, which counts
from the mean clock arrival (285 ps at SS), while its paths into the csr_clk
flops keep only the crossing bound of one ``clk`` period, which ignores clock
latency. That leaves about 130 ps from the pin to the scan enable pins,
through a five-stage buffer tree that is already SLVT.

Ten worst setup paths, functional mode, SS::

    -4.9 ps  u_solver.recip_q[2]/QN  -> u_solver.y_low_q[28]/D
    -4.9 ps  u_solver.det_q[2]/QN    -> u_solver.recip_q[9]/D
    -3.3 ps  u_solver.recip_q[2]/QN  -> u_solver.y_low_q[31]/D
    -2.1 ps  scan_en                 -> u_csr_bridge.acc_we/SE
    -2.1 ps  scan_en                 -> u_csr_bridge.acc_wdata[11]/SE
    -2.0 ps  scan_en                 -> u_csr_bridge.acc_wdata[3]/SE
    -2.0 ps  scan_en                 -> u_csr_bridge.acc_wdata[23]/SE
    -1.9 ps  scan_en                 -> u_csr_bridge.acc_wdata[21]/SE
    -1.8 ps  scan_en                 -> u_csr_bridge.acc_wdata[24]/SE
    -1.2 ps  scan_en                 -> u_csr_bridge.reg_rdata[27]/SE

The worst solver path, from the report::

    0.3217 v u_solver.recip_q[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    0.6621 v _126495_/Y (NOR2xp67_ASAP7_75t_L)
    0.7892 v _141399_/Y (AO221x1_ASAP7_75t_R)
    0.9008 v u_solver.y_low_q[28]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
    0.8960   data required time
    -0.0049  slack (VIOLATED)

Worst hold at FF, functional and shift mode alike, is a scan path::

    +8.2 ps  u_corr.prod_ab_q[3][4]/QN -> u_corr.prod_ab_q[2][4]/SI

Plan
----

The misses are small and few, so the first round changes cells in place. The
solver's paths get SLVT twins of their LVT and RVT cells, which keep footprint
and pins. The register bridge's flops whose scan enable misses get the SLVT x4
scan flop, whose scan enable setup at SS is about 16 ps shorter than the x3
LVT one's. Hold at FF is untouched by these swaps, since they sit on long
paths.

The clock tree was left alone. The register files' branch leads the registers
by 57 ps at the latest pin, but no register-file read came within 10 ps of
failing, so sizing that branch would buy nothing here.
