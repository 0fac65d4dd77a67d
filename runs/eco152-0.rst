eco152 round 0: eco148's layout at 657.9 ps
===========================================

Before any change we timed eco148's routed layout (the round 1 layout of
release 1.0, RTL of 3f0dd4c) at the eco152 period. The run was the sign-off's
slack check (``make eco152-round0``, which runs ``signoff run --only slack``
on ``signoff/bdof_eco152_round0.toml`` with ``CLK_PERIOD_PS`` at 657.9 in both
modes), so the uncertainty, the port budgets and the crossing bounds follow the
shorter period. The functional constraints were still those of release 1.0,
with ``scan_en`` free. Parasitics were extracted afresh by that run.

=================  ===========  ===========  ==========  ===========  ==========
mode, corner       setup WNS    setup TNS    failing     hold WNS     failing
=================  ===========  ===========  ==========  ===========  ==========
func, SS           -15.6 ps     -1,215 ps    184         +16.4 ps     0
func, TT           +96.2 ps     0            0           +8.6 ps      0
func, FF           +138.3 ps    0            0           +4.9 ps      0
shift, SS          +85.3 ps     0            0           +16.4 ps     0
shift, TT          +252.1 ps    0            0           +8.6 ps      0
shift, FF          +347.7 ps    0            0           +4.9 ps      0
=================  ===========  ===========  ==========  ===========  ==========

Recovery, removal, pulse width and the output checks pass everywhere, so only
functional setup at the slow corner fails, on 184 of 47,118 endpoints. The
worst hold at FF is a scan path in the register bridge
(``acc_wdata[27]/QN -> acc_wdata[28]/SI``, +4.9 ps).

Paths by class
--------------

We timed the same database with the sign-off's parasitics in the router's
timer (``make eco152-paths ECO152_SCAN_EN=free``, ``eco/paths.tcl``) and sorted every failing
endpoint by class with ``scripts/eco_paths.py``. That timer is a little more
pessimistic, with 213 failing endpoints and a worst slack of -15.8 ps.

=====================================  =====  ========  =========  =====  ====  ====  ====
class                                  ends   worst     total      cells  SLVT  LVT   RVT
=====================================  =====  ========  =========  =====  ====  ====  ====
correlation array, register to         47     -15.8 ps  -394.7 ps  469    266   152   50
register
solver, register to register           51     -15.5 ps  -387.1 ps  603    280   242   72
output stage, register to register     76     -13.9 ps  -446.9 ps  755    380   287   85
scan_en into the register bridge's     37     -7.8 ps   -164.4 ps  26     26    0     0
csr_clk flops (crossing bound)
scan_en into clock gates and flops     2      -4.8 ps   -7.7 ps    15     15    0     0
on clk
=====================================  =====  ========  =========  =====  ====  ====  ====

The cells columns count the distinct cells on the failing paths of each class.
No register-file read, port interface or crossing of the register bridge's own
data fails.

Register to register. About 900 cells on these paths are still LVT or RVT,
most of them small AO21, AO32, OA21, MAJ, AOI21 and XOR cells at x1 or x2. A
threshold swap can still give them 3 to 6 ps each, but the worst paths are
SLVT from end to end. The worst one runs from ``u_corr.column_q[1]`` through
the column select (an OR2x6 with a fanout of 9 and 24 fF), an OA331x2 driving
16 fF (66 ps) and a full-adder chain into ``u_corr.grad_a_q[0][7]``. Its
capture register is clocked 47 ps earlier than its launch register (leaf
``clkbuf_leaf_17__016557_`` against ``clkbuf_leaf_41__016557_``), of which the
common part of the tree gives back 25 ps. The failing endpoints hang on 47
clock leaves, and many of those leaves launch only paths with slack in hand.

Scan enable. In functional mode ``scan_en`` is a free input with the 40%
budget of a ``clk`` input, counted from the registers' mean clock arrival
(272 ps at SS), while its paths into the csr_clk flops of the register bridge
keep only the crossing bound of one ``clk`` period. That leaves about 90 ps
for a five-stage SLVT buffer tree and the scan enable setup of the flop. Most
of the late flops are not the SLVT x4 scan flop, whose scan enable setup is
the shortest (eco148 gave it only to the flops that missed at 675.7 ps).

Plan
----

Scan enable, by constraint: considered and not taken. If functional sign-off
held ``scan_en`` at 0, shift mode would have to time it, since sign-off wants
the scan enable free in some mode. In shift mode ``scan_en`` reaches registers
of both clocks with the 40% port budget of a 100 MHz input (4 ns). Its paths
into the registers of the other clock are crossings, every crossing must keep
a bound of ``set_max_delay -ignore_clock_latency`` in every mode, and the
limits cap that bound at 704.2 ps, which a 4 ns input delay can't meet. We
tried cutting those pairings with two false paths (commit a5e32f3). The
sign-off run on the base with those constraints (``--only
slack,sdc,constrained,exceptions,clocks``) passed slack, sdc and clocks but
failed constrained (77 csr_clk and 15,192 clk scan enable pins left without a
bound) and exceptions (both false paths matched no path in its view). So the
functional mode keeps ``scan_en`` free, as in release 1.0, and the scan
enable paths stay a class of the rounds.

Round 1 takes every class at once, each with its own lever:

* Threshold swaps on the same footprint, with the repair's slower swaps
  taken back as in eco148.
* Useful skew at the clock leaves that capture late paths and launch paths
  with slack in hand. A leaf gets the next smaller tree buffer (BUFx16f,
  BUFx12f, BUFx8) only where hold stays above 6 ps at FF both into and out
  of its registers. The tree keeps its structure and its places.
* The register bridge's late scan flops become the SLVT x4 scan flop, as in
  eco148. Its scan enable setup is about 12 ps under the SLVT x3's at SS,
  which covers the bridge's worst pin (-7.8 ps). Hold at FF stays at 3 ps at
  least.
* Larger drives along the failing paths, one cell at a time, each kept only
  if its endpoint gains and neither WNS nor TNS gets worse.

We expect about 400 cells (0.4% of the footprint) and under 1% more SLVT
cells. Later rounds, if needed, repeat the swaps one cell at a time with the
parasitics of the round before, try every LVT buffer size at the leaves, and
look at buffering the late nets with the largest loads (the column select of
the correlation array). Every added buffer counts in the footprint, so each
round is judged at the sign-off's own slack before the next is written, with
hold at FF recorded each time.
