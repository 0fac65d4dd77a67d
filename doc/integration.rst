Integration notes
=================

Cinnamon-BDOF (``bdof``) is a flat hard block with a die of 251.2 x 116.3 um.
The decoder has one instance in each of its two decode pipes. Commands come in
on the west edge, the motion-compensation fetch delivers tiles on the north
edge, and refined samples leave for reconstruction on the south edge. The
entropy decoder's 512-bit coefficient bus to the inverse transform passes
through the block from west to east in two register stages on our clock. This
page gives what the chip needs beyond the hand-off views (GDS, LEF, Liberty,
netlist, SPEF and SDC). The ports and their protocols are specified in the
interface specification.

We deliver three revisions with the same outline, pins, power grid and macro
placement. The base revision runs ``clk`` at 1.42 GHz (704.2 ps). The
``eco148`` revision runs it at 1.48 GHz (675.7 ps) and is made by timing ECO
on the routed base. The ``eco152`` revision is made by further timing ECO
rounds on ``eco148``'s layout and runs it at 1.52 GHz (657.9 ps). Unless a
table says otherwise, the figures below are those of the base revision, taken
from its whole sign-off run (signoff-2, the layout of commit 6ba1446 with the
RTL of commit 3f0dd4c) and from that run's timing reports. The figures of
``eco148`` come from the release run of release 1.0 (runs/release-1.0.rst),
which signed off both of the first revisions at commit c1dca6a. The release
runs rebuilt the base layout bit for bit and gave the same base figures as
signoff-2, so the columns compare like with like.

The functional constraints now hold ``scan_en`` low (see Scan), which
changes timing figures but no layout. The port timing figures below come from
sign-off's slack checks on the new constraints: run constraints-1 for the
base and ``eco148`` (commit 58fb2b1) and run eco152-r6 for ``eco152`` at
657.9 ps (``eco152``'s round 6, configured from commit e1f7afe). ``eco152``'s
power and drop come from runs record-3 and eco152-ir at 657.9 ps. Release
1.2's run (runs/release-1.2.rst), one ``make signoff`` with the release bars
from a clean clone of commit a2ec13d, signed off all three revisions on these
constraints, rebuilt every layout bit for bit and gave the same slack, power
and drop figures, and the same hand-off views but for the GDS files' dates.
``eco152``'s other figures (clock tree, arrivals) are those of its layout,
which round 6 changed in four cells off the clock tree.

Pins
----

Pins sit on all four edges, grouped by interface. Positions are measured on
the base layout (commit 6ba1446) from the die's south-west corner, along the
edge. The order of
the pins within a group is in the LEF view.

=====  =======  ======  ========================================  ======  ==================
edge   layers   pins    ports                                     count   position (um)
=====  =======  ======  ========================================  ======  ==================
north  M5       500     ``fetch_ref0_*``                          122     x 14.3 to 54.6
                        ``fetch_pred0_*``                         128     x 64.3 to 89.3
                        ``fetch_pred1_*``                         128     x 125.4 to 186.4
                        ``fetch_ref1_*``                          122     x 196.0 to 236.2
south  M5       44      ``out_valid``, ``out_ready``,             42      x 112.0 to 133.0
                        ``out_data``
                        ``clk``                                   1       x 124.7
                        ``rst_n``                                 1       x 124.6
west   M4, M6   675     ``cmd_*``                                 66      y 93.1 to 112.8
                        ``reg_*``                                 75      y 88.8 to 93.0
                        ``csr_clk``                               1       y 87.1
                        ``csr_rst_n``                             1       y 80.1
                        ``scan_en``, ``test_mode``, ``scan_in``   18      y 60.6 to 72.1
                        ``pt_rst_n``                              1       y 57.0
                        ``pt_in_valid``, ``pt_in_data``           513     y 2.7 to 41.1
east   M4, M6   529     ``scan_out``                              16      y 60.6 to 63.3
                        ``pt_out_valid``, ``pt_out_data``         513     y 2.7 to 43.4
=====  =======  ======  ========================================  ======  ==================

The fetch ports follow the macro row from west to east (ref0, pred0, pred1,
ref1), each above its own register files. The two pass-through groups face
each other across the block at the same height, so the chip can route the
coefficient bus to ``pt_in`` and away from ``pt_out`` in straight lines.

Clocks
------

``clk`` is the core clock. ``csr_clk`` is the 100 MHz register clock, which
may have any phase and frequency relation to ``clk``. The block crosses
between the two only in its register bridge, through its own synchronizers,
so the chip should time them as asynchronous. In scan shift both clocks run at
100 MHz.

Both clocks must run while their resets are asserted. The reset is asserted
asynchronously, but the flops are cleared by a synchronous reset on their own
clock edges.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pins. The chip should therefore treat each
clock pin as a sink with the insertion delay in the table and balance its tree
so that this mean arrival lines up with the neighbours' registers. The table
gives the arrival of the rising edge at the register clock pins, counted from
the clock pin with its modelled BUFx2 driver, as the midpoint of the early and
late arrival under the 5% derate. The port skew is the largest distance of a
port register from the mean.

=======  =========  ================  =========  ================  ===========  ===========
corner   ``clk``    ``clk``           csr_clk    csr_clk           port skew    port skew
         mean (ps)  spread (ps)       mean (ps)  spread (ps)       clk (ps)     csr_clk (ps)
=======  =========  ================  =========  ================  ===========  ===========
SS       249.8      241.8 to 257.6    64.4       63.9 to 64.8      8.0          0.5
TT       183.6      176.1 to 190.8    47.8       47.3 to 48.3      7.4          0.6
FF       147.0      137.6 to 154.3    38.4       37.8 to 39.0      9.4          0.6
=======  =========  ================  =========  ================  ===========  ===========

The arrivals cover the 15,186 register clock pins on ``clk`` and the 81 on
``csr_clk``. The register files hang on a branch of their own ahead of the
registers and are not part of the spread. Shift mode uses the same tree with
the same arrivals. The ECO revisions keep the tree's structure, but its
buffers may change size, so their arrivals are given again under Revisions.
In ``eco148`` no clock buffer changed; in ``eco152`` twelve leaf buffers
were made smaller for useful skew, which widens the spread of the arrivals.

Port timing
-----------

Every port is registered at the boundary, except the ready outputs, which
come from a flop through at most the reset gate. The constraints give the
outside of the block a share of the port clock's period, as the maximum input
or output delay from the mean clock arrival. The minimum delays are 0 on every
port. In the constraints every input is driven by a BUFx2_ASAP7_75t_L and
every output loaded with 4 fF. The Liberty views carry no driver and take the
input transition and the output load as table indexes, so the chip's own
drivers and loads apply.

The hold slack of the first pass-through stage depends on that driver. Timed
from the hand-off views with no driver, the worst hold at ``pt_in_data`` is
-2.8 ps at SS, -1.0 ps at TT and -1.1 ps at FF (``pt_in_data[224]`` and
``[360]``, runs/handoff-1.rst), where sign-off with the BUFx2 gives +16.6 ps
at FF. In ``eco148`` the figures are the same. In ``eco152`` they are
-4.2 ps at SS, -1.9 ps at TT and -2.3 ps at FF on the same pins (the view runs of handoff-2), where sign-off gives
+17.1 ps at FF. A chip that drives these
pins with a faster edge than a BUFx2 through its wire must add that hold on
its side.

The SPEF views are the router's own extraction, not sign-off's. Timed with
them and no board driver, the views' register paths read worse than at
sign-off: the worst setup at SS is +15.4 ps in the base, -4.7 ps in
``eco148`` and -9.5 ps in ``eco152``, inside the correlation array (runs
handoff-2, as in release 1.1 for ``eco148``), where sign-off's extraction
passes each revision. A chip that times the block flat with these SPEF files
will see those paths; the Liberty views are written from the same sessions
and carry their port timing, not the inner register paths.

==================================  =========  =====  ==========  ==========  ==========
ports                               clock      share  base        ``eco148``  ``eco152``
==================================  =========  =====  ==========  ==========  ==========
``cmd_*``, ``fetch_*``, ``out_*``   clk        40%    281.7 ps    270.3 ps    263.2 ps
``pt_in_*``, ``pt_out_*``,          clk        50%    352.1 ps    337.9 ps    329.0 ps
``pt_rst_n``
``reg_*``                           csr_clk    45%    4.5 ns      4.5 ns      4.5 ns
``scan_en``, ``test_mode``,         clk        40%    281.7 ps    270.3 ps    263.2 ps
chains 0 to 14
chain 15                            csr_clk    40%    4.0 ns      4.0 ns      4.0 ns
every port, scan shift              both       40%    4.0 ns      4.0 ns      4.0 ns
``scan_en``, scan shift             clk and    40%    4.0 ns      4.0 ns      4.0 ns
                                    csr_clk
==================================  =========  =====  ==========  ==========  ==========

In functional mode ``scan_en`` and ``test_mode`` are held at 0 by case
analysis, so their budgets there time nothing; the chip must hold both low in
functional use. In shift mode ``scan_en`` has its budget against each clock,
and its paths into the other clock's flops are bound by one shift period
(10 ns) with no hold check.

``rst_n`` and ``csr_rst_n`` have no budget in functional mode. They are bound
only by a maximum delay of one ``clk`` period from the pin to their
synchronizers, and hold is not checked on them. In shift the tester drives all
three resets like any other input.

The block fixes the hold of its own inputs against a minimum input delay of
0. Its outputs are checked with a minimum output delay of 0 too, so a
neighbour whose input register needs more hold than its wire gives must fix
that on its side. The worst slack at each interface, over its inputs and
outputs, was as follows in functional mode (constraints-1 for the base and
``eco148``, eco152-r6 for ``eco152``, each at its own period).

==========================  ==========  ==========  ==========  ==========  ==========  ==========
ports                       setup, SS   setup, SS   setup, SS   hold, FF    hold, FF    hold, FF
                            base        ``eco148``  ``eco152``  base        ``eco148``  ``eco152``
==========================  ==========  ==========  ==========  ==========  ==========  ==========
``cmd_*``                   +59.5 ps    +43.0 ps    +31.8 ps    +13.8 ps    +13.9 ps    +14.6 ps
``fetch_*``                 +54.2 ps    +37.5 ps    +26.4 ps    +15.4 ps    +15.6 ps    +16.0 ps
``out_*``                   +54.9 ps    +38.2 ps    +27.3 ps    +18.4 ps    +18.6 ps    +18.9 ps
``pt_in_*``, ``pt_out_*``   +46.4 ps    +32.7 ps    +23.8 ps    +16.6 ps    +16.8 ps    +17.1 ps
``pt_rst_n``                +50.7 ps    +36.9 ps    +27.5 ps
``reg_*``                   +4,943 ps   +4,939 ps   +4,940 ps   +9.3 ps     +9.5 ps     +9.8 ps
``scan_in``, ``scan_out``   +145.2 ps   +128.6 ps   +116.7 ps   +11.3 ps    +13.7 ps    +14.0 ps
==========================  ==========  ==========  ==========  ==========  ==========  ==========

With ``scan_en`` held low, the scan row times only the chains' inputs and
outputs at the core clock's budget (chain 15 at ``csr_clk``'s). In shift mode
``scan_en``'s paths keep over 5.3 ns of setup at every corner in each
revision, and at least 9.2 ps of hold at FF, into the register bridge's scan
flops (``make scan-en-slack``, run scan-en-1, README).

Coefficient pass-through
------------------------

The coefficient bus goes through two register stages on ``clk``, so it adds
two cycles of latency between ``pt_in_*`` and ``pt_out_*``. A beat may arrive
in every cycle. Each data stage loads only with its valid bit, and the data
registers are never reset, so ``pt_out_data`` is meaningful only while
``pt_out_valid`` is high. The endpoints two blocks away get the other half of
each period (see Port timing).

The pins take the lowest 43 um of the west and east edges. In the base layout
both stages were placed at the east end of the block, in and just above the
pass-through band along the south edge. Stage 1 lies between x = 190.7 and
233.4 um and stage 2 between 196.4 and 245.6 um, both from y = 2.4 to 41.0 um.
Each input bit therefore crosses the block along the band from its west pin
to stage 1, through one to four repeaters (two for 478 of the 512 bits),
mostly on M4 and M6. Stage 2 reaches the east pins through two cells. Note
that the design plan (Pass-through band) put stage 1 against the west edge,
so the long wire now sits in the input budget of ``pt_in_data``, which is
where its worst slack above comes from.

The pass-through has its own reset, so ``rst_n`` never drops a coefficient
beat and ``pt_rst_n`` does not disturb decoding. ``pt_rst_n`` clears the two
valid bits, so the beats in flight when it is asserted are lost. The sender
must keep ``pt_in_valid`` low from the assertion of ``pt_rst_n`` until the
edge that the interface specification (Resets) names, because the block has no
ready to hold it off and a beat sent earlier can be lost. The simplest way is
to reset the entropy decoder's output with the same ``pt_rst_n`` and keep it
from sending before that edge.

Resets
------

All three resets are active low and asynchronous at the pins. Each is
released through a two-stage synchronizer inside the block, so the chip may
assert and release them at any time and only has to deliver a clean level
without glitches. The interface specification (Resets) gives each reset's
minimum length, in edges of its own clock, and what it clears and keeps. At
the three revisions' periods the minimum lengths come to the following.

=============  ========  ===========  ===========  ===========  ==========================================
reset          clock     base         ``eco148``   ``eco152``   clears, in short
=============  ========  ===========  ===========  ===========  ==========================================
``rst_n``      clk       2.82 ns      2.70 ns      2.63 ns      the decode pipe from command queue to
                                                                output buffer, and the core's registers
``csr_rst_n``  csr_clk   40 ns        40 ns        40 ns        the ``csr_clk`` half of the register bridge
``pt_rst_n``   clk       2.82 ns      2.70 ns      2.63 ns      the pass-through's valid bits
=============  ========  ===========  ===========  ===========  ==========================================

``rst_n`` is the decode pipe's reset. The chip must apply it to the command
source, the fetch and reconstruction together with the block, because the
block drops a tile cut by the reset and expects the fetch to restart with the
first beat of the next tile. The first command after the reset is block 0
again. The three resets are independent, and the interface specification
(Resets) gives what each port does while its reset is asserted.

Register port
-------------

The register host must run on ``csr_clk`` and use the four-phase handshake
that the interface specification (Register handshake) defines, where the
registers are listed too. The handshake makes the port safe at any ratio between
``csr_clk`` and ``clk``. At 100 MHz an access takes 70 to 90 ns from request
to acknowledge. An access waits while ``rst_n`` holds the core, so a host with
a timeout must allow for the longest ``rst_n`` that the chip applies.
``csr_rst_n`` drops an access in progress. What the host sees when either
reset cuts an access is in the interface specification (Register access and
resets).

Power and IR drop
-----------------

The figures are for the sustained workload run of the testbench at the slow
corner (SS, 0.63 V, 100 C), with ``clk`` at each revision's period (704.2,
675.7 and 657.9 ps) and ``csr_clk`` at 10 ns.
The register files have a typical view only, so their power is the view's
figure plus the 1.5 mW per macro that the specification's IR-drop target takes,
and it is an estimate. The activity comes from a simulation without cell
delays, so glitch power is left out. The workload takes about the same energy
in every revision (295 nJ, 298 nJ in ``eco152``), but the faster revisions
run it in less time
(1,282 ns in the base, 1,241 ns in ``eco148``, 1,222 ns in ``eco152``), so
their power and drop are higher.

=========================================  ===============  ===============  ===============
figure                                     base             ``eco148``       ``eco152``
=========================================  ===============  ===============  ===============
total power                                230.3 mW         237.6 mW         243.9 mW
standard cells                             44.4 mW          45.4 mW          47.2 mW
of which clock tree                        8.2 mW           8.5 mW           8.7 mW
register files (estimate)                  185.9 mW         192.3 mW         196.7 mW
leakage                                    5.7 mW           5.7 mW           5.8 mW
supply current                             366 mA           377 mA           387 mA
static drop, VDD                           1.93% (12.2 mV)  2.01% (12.7 mV)  2.06% (13.0 mV)
static drop, VSS                           1.79% (11.3 mV)  1.89% (11.9 mV)  1.94% (12.2 mV)
=========================================  ===============  ===============  ===============

The static drop is the block's own, from its M9 supply pins down to the cell
rails, with ideal supplies on all 23 straps of each net. The worst points lie
near (122.1, 34.3) um, in the channel between the two output register files.
The drops of the chip's grid and the block's grid add. If the chip holds the total to 3% of
0.63 V (18.9 mV) per rail, its own grid may drop at most 6.7 mV on VDD and
7.6 mV on VSS up to the block's pins at this power. With ``eco148`` these
budgets come to 6.2 mV and 7.0 mV, and with ``eco152`` to 5.9 mV and 6.7 mV.

Supply pins and routing layers
------------------------------

The supply pins are the M9 straps of the block's grid. Each runs the height of
the core, from y = 2.15 to 114.22 um.

=====  =====  ======  ========  ==========================  =========
net    layer  straps  width     centres (x)                 pitch
=====  =====  ======  ========  ==========================  =========
VDD    M9     23      1.6 um    9.45 um to 237.05 um        10.8 um
VSS    M9     23      1.6 um    4.05 um to 241.65 um        10.8 um
=====  =====  ======  ========  ==========================  =========

The chip's grid must reach every strap of both nets, since the drop above
assumes all of them are fed. M8 inside the block carries 21 horizontal straps
of the same width and pitch, joined to M9, and is not a pin layer. Below them,
M7, M6 and M5 carry straps at a pitch of 5.4 um, M5 also joins the register files' M4
bars, and M1 and M2 are the cell rails.

Signals route on M2 to M7 and use M1 only inside the cells. No signal wire
lies above M7. The routed wire of signoff-2 splits over the layers as follows.

=====  ==============
layer  signal wire
=====  ==============
M2     106.3 mm
M3     129.4 mm
M4     151.8 mm
M5     67.2 mm
M6     119.4 mm
M7     21.0 mm
total  595.2 mm
=====  ==============

The block owns every layer from M1 to M9 over its whole area, so the chip's
own signals must go around it, and only the coefficient bus goes through it.

Scan
----

In functional use ``scan_en`` and ``test_mode`` must be held low: the
functional constraints hold both at 0, so nothing times a change of either
within a core cycle. In test both clocks run at 100 MHz with ``test_mode``
high, and each synchronized reset follows its pin. The tester switches
``scan_en`` between shift and capture: it must arrive within 40% of the
shift period after the clock edge that it follows, against either clock,
and stay for a whole shift period around each switch, since its paths into
the other clock's flops are only bound to settle within one shift period.
The shift constraints time its paths into every scan flop and clock gate. The base layout has 16 chains, as its
chain map and the scan shift check of run checks-1 show.

=======================  ========  =======  =============
chains                   clock     flops    polarity
=======================  ========  =======  =============
0, 2 to 7 and 9 to 14    clk       1,012    non-inverting
1 and 8                  clk       1,011    inverting
15                       csr_clk   77       inverting
=======================  ========  =======  =============

The reset and crossing synchronizers and the register files are not on the
chains. The chain order is in each revision's netlist.

Revisions
---------

The ``eco148`` revision is the routed base database with timing ECO rounds
applied, and ``eco152`` is ``eco148``'s routed database with three more. A
round may resize cells, swap their threshold flavour, insert buffers and
resize clock-tree buffers in place, and then routes incrementally. The RTL,
macro placement, pins, power grid and outline are frozen, and the clock tree
keeps its structure. Each round is proved equal to the frozen RTL and signed
off again with the same limits. All three revisions therefore have the same
outline, pins and supply pins and drop into the same slot, while the netlist,
Liberty, SPEF, SDC and GDS differ.

===============================  =================  =====================  =====================
figure                           base               ``eco148``             ``eco152``
===============================  =================  =====================  =====================
``clk`` period                   704.2 ps           675.7 ps               657.9 ps
sign-off                         PASS (signoff-2)   PASS (release-1.0)     slack passes (eco152-r6)
setup slack, SS (see below)      +22.8 ps           +2.2 ps                +0.02 ps
hold slack, FF                   +8.2 ps            +4.9 ps                +3.0 ps
``clk`` mean arrival, SS         249.8 ps           249.8 ps               250.2 ps
``clk`` mean arrival, TT         183.6 ps           183.6 ps               183.8 ps
``clk`` mean arrival, FF         147.0 ps           147.0 ps               147.2 ps
``clk`` spread, SS               241.8 to 257.6 ps  241.8 to 257.6 ps      241.4 to 267.6 ps
port skew ``clk``, SS/TT/FF      8.0/7.4/9.4 ps     8.0/7.4/9.4 ps         17.4/11.7/9.9 ps
clock-pin slew, TT               37.5 ps            37.5 ps                50.5 ps
SLVT share of standard cells     25.8% (checks-1)   25.9% (release-1.0)    26.6% (eco152-6)
instances changed by the ECO     none               133 of 97,692 (0.14%)  1,197 of 97,692 (1.23%)
===============================  =================  =====================  =====================

The setup row is timed with ``scan_en`` held low (constraints-1 for the base
and ``eco148``, eco152-r6 for ``eco152``); with it free, as in the sign-off
runs named above, the base read +15.0 ps. The ``eco152`` row of instances
counts every change from the base, eco148's included.

The chip chooses a revision by the ``clk`` frequency that it runs: the base
up to 1.42 GHz, ``eco148`` up to 1.48 GHz for the 8K120 profile, and
``eco152`` up to 1.52 GHz. A faster revision draws more power, since it does
the same work in less time (243.9 mW in ``eco152`` against 230.3 mW in the
base), and it keeps less margin: ``eco148`` and ``eco152`` have under 3 ps of setup slack at
SS and 3 to 5 ps of hold at FF, against 22.8 and 8.2 ps in the base. So the chip
should take the slowest revision that meets its clock. Each revision is
signed off at its own period only. All views must come from the chosen
revision, and the chip's constraints at the block's boundary must use its
period, because the port budgets are shares of that period. Since the
outline, the pins and the supply pins are the same, the choice can be made
late without touching the floorplan or the chip's power grid.

``eco152`` reaches 1.52 GHz with a setup margin of 0.02 ps at SS on one
register path, under constraints that hold ``scan_en`` low in functional
use. Its rounds before round 6 were made while functional timing still gave
``scan_en`` a ``clk`` input budget, and that budget, not a register path, had
kept it at 1.50 GHz in release 1.1. A chip whose test clocking needs
``scan_en`` to switch within a core cycle (an at-speed capture, which the
specification does not have) can't use these constraints and would need a new
layout.

The ``fakeregfile_64x64`` register files have a typical view only, so every
timing figure in either revision's Liberty view that passes through a register
file is an estimate.
