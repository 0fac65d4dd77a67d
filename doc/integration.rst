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

The delivered netlist is revision C. It differs from revision A, the RTL of
release 1.2, in one register, REINTERP at address 0x07, which counts the
re-interpolated subblocks (see Register port), and in its reset handling
between the ports, the register bridge and the core (see Resets). Revision B,
which release 1.3 delivered, has the register but not the reset changes. We
deliver it in three grades with the same outline, pins, power grid and macro
placement. The base grade runs ``clk`` at 1.42 GHz (704.2 ps). ``eco148``
runs it at 1.48 GHz (675.7 ps) and is made by timing ECO on the routed base,
and ``eco152`` runs it at 1.52 GHz (657.9 ps) after further timing ECO rounds
on ``eco148``'s layout. Revision B's 58 flops and their logic were then laid
on each grade's signed-off layout as a functional ECO round
(runs/functional-1.rst), and revision C's seven cells on top of that as a
second one, the reset round. Every grade therefore keeps its released layout
apart from those cells and their repair.

Unless a table says otherwise, the figures below come from run release-1.5,
the whole sign-off of the three grades with the release bars from a clean
clone, and from that run's timing reports. The same run builds the hand-off
views and times them against sign-off, records the shift-mode slack of
``scan_en``, and runs the project's own checks of each grade's final layout,
which include a clock report and a scan shift simulation. Figures marked as
our own come from those checks. Release 1.2 (runs/release-1.2.rst) delivered
revision A on the same grades and release 1.3 (runs/release-1.3.rst) revision
B, and their figures appear here only where they explain a change.

Pins
----

Pins sit on all four edges, grouped by interface. Positions are measured on
the base layout (commit 6ba1446) from the die's south-west corner, along the
edge. Every grade and revision has the same pins (sign-off's frozen check in
release-1.5). The order of the pins within a group is in the LEF view.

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
may have any phase relation to ``clk`` but must be the slower of the two,
because the register bridge's recovery after ``csr_rst_n`` relies on it (see
the interface specification, Register access and resets). The block crosses
between the two only in its register bridge, through its own synchronizers,
so the chip should time them as asynchronous. In scan shift both clocks run at
100 MHz.

Both clocks must run while their resets are asserted. The reset is asserted
asynchronously, but the flops are cleared by a synchronous reset on their own
clock edges. ``csr_clk`` may stop while ``csr_rst_n`` is high. The block keeps
its state in any phase of an access, and an access in progress completes once
``csr_clk`` runs again.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pins. The chip should therefore treat each
clock pin as a sink with the insertion delay in the table and balance its tree
so that this mean arrival lines up with the neighbours' registers. The table
gives the arrival of the rising edge at the register clock pins, counted from
the clock pin with its modelled BUFx2 driver, as the midpoint of the early and
late arrival under the 5% derate, in the base grade. The port skew is the
largest distance of a functional port register from the mean (2,131 on
``clk`` and 76 on ``csr_clk``, sign-off's clocks check).

=======  =========  ================  =========  ================  ===========  ===========
corner   ``clk``    ``clk``           csr_clk    csr_clk           port skew    port skew
         mean (ps)  spread (ps)       mean (ps)  spread (ps)       clk (ps)     csr_clk (ps)
=======  =========  ================  =========  ================  ===========  ===========
SS       250.0      242.3 to 260.4    64.7       64.2 to 65.5      6.2          0.7
TT       183.7      176.1 to 194.3    48.0       47.4 to 48.7      5.7          0.7
FF       147.1      137.6 to 157.4    38.6       37.9 to 39.3      6.2          0.7
=======  =========  ================  =========  ================  ===========  ===========

The arrivals cover the 15,244 register clock pins on ``clk`` and the 83 on
``csr_clk``. Revision B's 58 flops hang on existing leaf nets of their units'
branches, and the register block's leaves, which took 32 of them, arrive
latest on ``clk``. Revision C adds the two flops of ``rst_n``'s synchronizer
on ``csr_clk`` (``u_rst_core_csr``) to the leaf net of ``csr_rst_n``'s
synchronizer. That leaf arrives latest on ``csr_clk``, and ``u_rst_csr``'s
second stage on it, which gates ``reg_ack``, is the port register furthest
from the mean. No clock buffer was added for either revision. The register
files hang on a branch of their own ahead of the registers and are not part
of the spread. Our own clock report, which reads late arrivals without
derates, puts their latest clock pin 57.0 ps ahead of the registers' mean at
SS and finds a register skew of 21.3 ps there (the limit is 5% of the
period).

Shift mode uses the same tree with the same arrivals. In shift mode every scan
flop is a port register, so the port skew on ``clk`` is the largest distance
of any register from the mean, 10.4, 10.6 and 10.2 ps at SS, TT and FF. The
other grades keep the tree's structure, but its buffers may change size, so
their arrivals are given again under Grades and revisions. In ``eco148`` no
clock buffer changed. In ``eco152`` twelve leaf buffers were made smaller for
useful skew, which widens the spread of the arrivals (own register skew 31.5
ps at SS against a limit of 32.9 ps). ``csr_clk`` arrives 1.0 ps later on
average in ``eco148`` and 1.4 ps later in ``eco152`` than in the base.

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

The hold slack of the first pass-through stage depends on that driver. With
the BUFx2, sign-off gives +16.9 ps at FF in the base, +16.6 ps in ``eco148``
and +17.0 ps in ``eco152`` (``pt_in_data[360]``, and ``[124]`` in
``eco152``). The sessions that write the Liberty views have no driver, so the
inputs switch in zero time. Their worst hold is -1.18 ps at SS in the base,
-1.05 ps in ``eco148`` and +0.04 ps in ``eco152``, and at least +3.0 ps at TT
and FF in every grade. Their logs give no pin, but in revision A's views the
worst hold without a driver lay at the first pass-through stage
(runs/handoff-1.rst). A chip that drives these pins with a faster edge than a
BUFx2 through its wire must add that hold on its side.

The SPEF views are extracted as sign-off extracts them, from the DEF with
sign-off's rules and settings. Each grade's file is the same as the SS file of
its sign-off run byte for byte but for the date, and the one extraction serves
all three corners.

There is an SDC view for each mode and corner, ``bdof_func_ss.sdc`` to
``bdof_shift_ff.sdc``, and a chip's timing at a corner reads that corner's
file. The port budgets count from the register nearest the mean clock arrival
(``-reference_pin``), and that register is not the same one at each corner.
Each view names the register that sign-off takes at its corner, and otherwise
the files of a mode hold the same constraints. Timed with the netlist, SPEF
and SDC views in OpenROAD, each mode at each corner, the views give sign-off's
worst setup and hold to the thousandth of a ps on every grade (release-1.5).
The Liberty views are written from the same parasitics and carry the port
timing, not the inner register paths.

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
three resets like any other input. Since each synchronized reset then follows
its pin, ``rst_n`` also reaches the register bridge's ``csr_clk`` flops and
``csr_rst_n`` the first stage of the request synchronizer on ``clk``. These
two pairings are bound by one shift period (10 ns) with no hold check, so the
tester must hold each reset steady for a whole shift period around a change.
With them the two modes' constraints hold 18 timing exceptions, each with its
reason.

The block fixes the hold of its own inputs against a minimum input delay of
0. Its outputs are checked with a minimum output delay of 0 too, so a
neighbour whose input register needs more hold than its wire gives must fix
that on its side. The worst slack at each interface, over its inputs and
outputs, was as follows in functional mode (release-1.5, each grade at its
own period).

==========================  ==========  ==========  ==========  ==========  ==========  ==========
ports                       setup, SS   setup, SS   setup, SS   hold, FF    hold, FF    hold, FF
                            base        ``eco148``  ``eco152``  base        ``eco148``  ``eco152``
==========================  ==========  ==========  ==========  ==========  ==========  ==========
``cmd_*``                   +54.0 ps    +37.1 ps    +25.8 ps    +14.1 ps    +13.3 ps    +14.5 ps
``fetch_*``                 +54.5 ps    +38.1 ps    +26.0 ps    +15.1 ps    +14.6 ps    +15.8 ps
``out_*``                   +54.4 ps    +37.6 ps    +26.6 ps    +16.0 ps    +15.5 ps    +16.0 ps
``pt_in_*``, ``pt_out_*``   +45.9 ps    +32.0 ps    +23.0 ps    +16.9 ps    +16.6 ps    +17.0 ps
``pt_rst_n``                +50.3 ps    +36.5 ps    +26.7 ps
``reg_*``                   +4,922 ps   +4,911 ps   +4,905 ps   +9.4 ps     +9.6 ps     +10.1 ps
``scan_in``, ``scan_out``   +145.2 ps   +128.6 ps   +116.0 ps   +10.6 ps    +13.3 ps    +13.6 ps
==========================  ==========  ==========  ==========  ==========  ==========  ==========

With ``scan_en`` held low, the scan row times only the chains' inputs and
outputs at the core clock's budget (chain 15 at ``csr_clk``'s). In shift mode
``scan_en``'s paths keep over 5.2 ns of setup at every corner in each grade,
and at least 9.3 ps of hold at FF, into the register bridge's scan flops
(sign-off's shift-mode reports). Our own record of those paths,
``make scan-en-slack``, times the paths from ``scan_en`` in shift mode at
every corner of each grade, with the parasitics that the grade's sign-off run
extracted. In release-1.5 it gives:

======  =================================  =====================================  =======================
grade   setup, worst, SS / TT / FF         setup across the clocks, SS / TT / FF  hold, SS / TT / FF
======  =================================  =====================================  =======================
base    +5,286.0 / +5,423.5 / +5,472.8 ps  +5,551.3 / +5,691.7 / +5,755.4 ps      +18.7 / +15.0 / +9.3 ps
eco148  +5,281.4 / +5,417.8 / +5,472.9 ps  +5,546.3 / +5,688.1 / +5,759.2 ps      +19.3 / +15.2 / +9.6 ps
eco152  +5,269.8 / +5,410.8 / +5,472.7 ps  +5,534.2 / +5,680.3 / +5,755.5 ps      +19.5 / +15.0 / +9.7 ps
======  =================================  =====================================  =======================

The worst setup at SS and TT is ``scan_en`` into the register block's scan
flop ``scratch[15]``, whose scan enable net also drives 11 of revision B's
counter flops. The worst hold is ``scan_en`` into the register bridge's scan
flop ``acc_wdata[25]`` on ``csr_clk``, and sign-off's shift-mode hold at SS
reads the same 18.7 ps in the base.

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
edge that the interface specification (Resets) names as the first at which a
beat may be sampled. The block has no ready to hold it off, and a beat sampled
earlier can be lost. The simplest way is to reset the entropy decoder's output
with the same ``pt_rst_n`` and keep it from sending before that edge.

Resets
------

All three resets are active low and asynchronous at the pins. Each is
released through two-stage synchronizers inside the block, so the chip may
assert and release them at any time and only has to deliver a clean level
without glitches. The interface specification (Resets) gives each reset's
minimum length, in edges of its own clock, and what it clears and keeps. At
the three grades' periods the minimum lengths come to the following.

=============  ========  ===========  ===========  ===========  ==========================================
reset          clock     base         ``eco148``   ``eco152``   clears, in short
=============  ========  ===========  ===========  ===========  ==========================================
``rst_n``      clk       2.82 ns      2.70 ns      2.63 ns      the decode pipe from command queue to
                                                                output buffer, the core's registers and
                                                                the register bridge's request on both
                                                                clocks
``csr_rst_n``  csr_clk   40 ns        40 ns        40 ns        the ``csr_clk`` half of the register bridge
``pt_rst_n``   clk       2.82 ns      2.70 ns      2.63 ns      the pass-through's valid bits
=============  ========  ===========  ===========  ===========  ==========================================

``rst_n`` is the decode pipe's reset. The chip must apply it to the command
source, the fetch and reconstruction together with the block, because the
block drops a tile cut by the reset and expects the fetch to restart with the
first beat of the next tile. The first command after the reset is block 0
again. ``cmd_ready``, the four ``fetch_*_ready`` and ``out_valid`` stay low
until at least four ``clk`` edges after the release of ``rst_n``, two edges
after the core itself leaves reset, so no handshake completes while the
logic behind a port is still in reset.

``rst_n`` also has a synchronizer on ``csr_clk`` (``u_rst_core_csr``), which
clears the register bridge's request level. It masks that level from the
assertion of ``rst_n``, so it needs no ``csr_clk`` edge within the pulse,
and the minimum length above covers it. The three resets are independent,
and the interface specification (Resets) gives what each port does while its
reset is asserted.

Register port
-------------

The register host must run on ``csr_clk`` and use the four-phase handshake
that the interface specification (Register handshake) defines, where the
registers are listed too. The handshake makes the port safe at any phase
relation between the clocks, as long as ``csr_clk`` is the slower one (see
Clocks). At 100 MHz an access takes 70 ns, counted as the interface
specification (Register handshake) counts it. An access that the core has not
performed waits while ``rst_n`` holds the core, so a host with a timeout must
allow for the longest ``rst_n`` that the chip applies. ``csr_rst_n`` drops an
access in progress. What the host sees when either reset cuts an access is in
the interface specification (Register access and resets). After the power-up
resets, in any order and overlap, every register reads its reset value as
long as the host keeps ``reg_req`` low, because no request level that the
bridge powers up with reaches the core.

REINTERP at address 0x07, added in revision B, counts the subblocks that took
the re-interpolation path in the blocks that BLOCKS has counted. Revision A
read 0 at that address and ignored writes there, so software can tell it from
the delivered netlist by writing 1 to 0x07 and reading it back. BLOCKS and
REINTERP are two separate accesses, and a pair read or cleared while blocks
complete can fall on either side of a completion. The pair is consistent only while
STATUS shows idle. The interface specification (Registers, Concurrent
updates) gives the register map and the outcome of each request that meets a
completion.

Power and IR drop
-----------------

The figures are for the sustained workload run of the testbench at the slow
corner (SS, 0.63 V, 100 C), with ``clk`` at each grade's period (704.2,
675.7 and 657.9 ps) and ``csr_clk`` at 10 ns, from release-1.5.
The register files have a typical view only, so their power is the view's
figure plus the 1.5 mW per macro that the specification's IR-drop target takes,
and it is an estimate. The activity comes from a simulation without cell
delays, so glitch power is left out. The workload takes about the same energy
in every grade (295 nJ, 298 nJ in ``eco152``), but the faster grades
run it in less time
(1,282 ns in the base, 1,241 ns in ``eco148``, 1,222 ns in ``eco152``), so
their power and drop are higher.

=========================================  ===============  ===============  ===============
figure                                     base             ``eco148``       ``eco152``
=========================================  ===============  ===============  ===============
total power                                230.3 mW         237.7 mW         244.0 mW
standard cells                             44.4 mW          45.5 mW          47.4 mW
of which clock tree                        8.3 mW           8.5 mW           8.7 mW
register files (estimate)                  185.9 mW         192.3 mW         196.7 mW
leakage                                    5.7 mW           5.7 mW           5.8 mW
supply current                             366 mA           377 mA           387 mA
static drop, VDD                           1.92% (12.1 mV)  2.01% (12.6 mV)  2.06% (13.0 mV)
static drop, VSS                           1.80% (11.4 mV)  1.87% (11.8 mV)  1.92% (12.1 mV)
=========================================  ===============  ===============  ===============

The static drop is the block's own, from its M9 supply pins down to the cell
rails, with ideal supplies on all 23 straps of each net. The worst points lie
near (122.1, 34.3) um, in the channel between the two output register files.
The drops of the chip's grid and the block's grid add. If the chip holds the
total to 3% of 0.63 V (18.9 mV) per rail, its own grid may drop at most
6.8 mV on VDD and 7.5 mV on VSS up to the block's pins at this power. With
``eco148`` these budgets come to 6.2 mV and 7.1 mV, and with ``eco152`` to
5.9 mV and 6.7 mV.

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
lies above M7. The routed wire of release-1.5 splits over the layers as
follows.

=====  ==========  ==========  ==========
layer  base        ``eco148``  ``eco152``
=====  ==========  ==========  ==========
M2     106.9 mm    107.0 mm    107.4 mm
M3     131.1 mm    131.2 mm    131.8 mm
M4     153.7 mm    153.6 mm    154.0 mm
M5     68.9 mm     69.0 mm     69.0 mm
M6     120.8 mm    120.6 mm    119.9 mm
M7     21.7 mm     21.6 mm     21.2 mm
total  603.2 mm    603.0 mm    603.3 mm
=====  ==========  ==========  ==========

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
The shift constraints time its paths into every scan flop and clock gate.

Every grade has 16 chains of the same lengths, 15,313 scan flops in all, as
its chain map and our own scan shift simulation show (release-1.5, 1,300 bits
through each chain, 16 passed on each grade).

==========================  ========  =======  =============
chains                      clock     flops    polarity
==========================  ========  =======  =============
0, 2 to 6, 9, 11, 13, 14    clk       1,012    non-inverting
1 and 8                     clk       1,011    inverting
7                           clk       1,027    inverting
10                          clk       1,044    non-inverting
12                          clk       1,023    inverting
15                          csr_clk   77       inverting
==========================  ========  =======  =============

Revision B's flops went into chains 7, 10 and 12, each after a flop of its own
unit (15 of the output buffer, 32 of the register block and 11 of the output
stage). Revision C added no scan flop. Note that chains 7 and 12 invert in
revisions B and C but did not in revision A, so the test patterns must be
made for the delivered netlist. The five reset synchronizers (revision C's
``u_rst_core_csr`` among them), the crossing synchronizers and the register
files are not on the chains. The chain order is in each grade's netlist.

Grades and revisions
--------------------

``eco148`` is the routed base database with one timing ECO round applied,
and ``eco152`` is ``eco148``'s routed database with four more (rounds 1 to 3
and 6). A timing round may resize cells, swap their threshold flavour, insert
buffers and resize clock-tree buffers in place, and then routes
incrementally. The RTL, macro placement, pins, power grid and outline are
frozen, and the clock tree keeps its structure. Each timing round is proved
equal to revision A's RTL.

Revision B is then laid on each grade as a functional round. Synthesis maps
the new logic alone as a patch of 401 cells with 58 flops, which are placed
in free sites beside the logic they connect to. Each new flop goes on an
existing leaf net of its unit's clock branch and into a scan chain. Two
repair rounds at the grade's period follow, one that buffers the count's long
nets from the output buffer to the register block and one of sizes and
flavours. The round moves no placed cell, apart from a few that legalization
shifted after a resize.

Revision C is laid last, as the reset round, on the layout that the
functional round left. It moves the D input of the port copy's first stage
(``u_rst_port``) from its tie cell to the core copy's second stage, and adds
seven cells: the two flops of ``u_rst_core_csr`` on the leaf net of
``csr_rst_n``'s synchronizer, two inverters, the test-mode bypass, an AND2 on
the request flop's D and an AND3 at the first stage of the request
synchronizer. Legalization places them in free sites, and no repair round
follows. Each grade's final netlist is proved equal to revision C's RTL with
``scan_en`` held at 0, and release-1.5 signed it off with the same limits.
All three grades therefore have the same outline, pins and supply pins and
drop into the same slot, while the netlist, Liberty, SPEF, SDC and GDS
differ.

===============================  ==================  ==================  ==================
figure                           base                ``eco148``          ``eco152``
===============================  ==================  ==================  ==================
``clk`` period                   704.2 ps            675.7 ps            657.9 ps
sign-off                         PASS (release-1.5)  PASS (release-1.5)  PASS (release-1.5)
setup slack, SS                  +12.3 ps            +4.8 ps             +3.8 ps
hold slack, FF                   +4.8 ps             +4.7 ps             +3.0 ps
``clk`` mean arrival, SS         250.0 ps            250.0 ps            250.4 ps
``clk`` mean arrival, TT         183.7 ps            183.7 ps            184.0 ps
``clk`` mean arrival, FF         147.1 ps            147.2 ps            147.3 ps
``clk`` spread, SS               242.3 to 260.4 ps   242.4 to 260.5 ps   241.5 to 267.7 ps
port skew ``clk``, SS/TT/FF      6.2/5.7/6.2 ps      6.1/5.9/6.2 ps      7.3/5.4/6.2 ps
clock-pin slew, TT               37.5 ps             37.5 ps             50.6 ps
SLVT share (own)                 25.9%               26.1%               26.8%
instances changed from the base  440 (0.45%)         745 (0.76%)         1,774 (1.82%)
===============================  ==================  ==================  ==================

The slack rows are functional mode. In shift mode the worst setup at SS is
+31.7, +27.6 and +26.3 ps, on revision B's crossing from the register
bridge into REINTERP, which is bound by one core period. The last row counts
every cell added, resized, swapped or moved from the signed-off base over all
rounds of the grade (timing, functional and reset), against the base's 97,692
standard cells. The specification allows 3%.

The chip chooses a grade by the ``clk`` frequency that it runs: the base up to
1.42 GHz, ``eco148`` up to 1.48 GHz for the 8K120 profile, and ``eco152`` up
to 1.52 GHz. A faster grade draws more power, since it does the same work in
less time (244.0 mW in ``eco152`` against 230.3 mW in the base), and it keeps
less margin. The base has +12.3 ps of setup slack at SS and +4.8 ps of hold
at FF, ``eco148`` +4.8 and +4.7 ps, and ``eco152`` +3.8 and +3.0 ps. So the
chip should take the slowest grade that meets its clock. Each grade is signed
off at its own period only. All views must come from the chosen grade of
revision C, and the chip's constraints at the block's boundary must use its
period, because the port budgets are shares of that period. Since the
outline, the pins and the supply pins are the same, the choice can be made
late without touching the floorplan or the chip's power grid.

The worst setup path at SS is REINTERP's count from the output buffer into
the register block in the base, a path inside the correlation array in
``eco148``, and the register bridge's acknowledge level into REINTERP in
``eco152``. All three are timed under constraints that hold ``scan_en`` low
in functional use. With a ``clk`` input budget on ``scan_en``, ``eco152``
had stopped at 1.50 GHz (release 1.1). A chip whose test clocking needs
``scan_en`` to switch within a core cycle (an at-speed capture, which the
specification does not have) can't use these constraints and would need a
new layout.

The ``fakeregfile_64x64`` register files have a typical view only, so every
timing figure in any grade's Liberty view that passes through a register
file is an estimate.

Known limitations
-----------------

The first of these misses a target of the specification, and the others are
within the specification's targets. Figures come from run release-1.5 unless
an item names another run.

* **Re-interpolated subblocks are slow.** The output stage takes four times a
  corrected subblock's time for a re-interpolated one, where the specification
  asks for three, and a re-interpolation block takes 256 cycles at four lanes
  (design plan, Motion store and output stage). This target is missed.
* **Thin margins in the faster grades.** ``eco148`` and ``eco152`` keep
  +4.8 ps and +3.8 ps of setup at SS, and +4.7 ps and +3.0 ps of hold at FF on
  scan paths. The limits hold both to a setup uncertainty of 21.1 ps, over 3%
  of their periods.
* **Shift mode's worst path is revision B's crossing.** The register bridge's
  write flag and address into REINTERP, through the 32-bit adder of a write
  that meets a completion and bound by one core period, keep +31.7 ps at SS in
  the base, +27.6 ps in ``eco148`` and +26.3 ps in ``eco152``, where revision
  A kept +132 ps, +103 ps and +85 ps (release-1.2).
* **eco152's clock tree.** Twelve leaf buffers were resized for useful skew:
  the clock-pin slew at TT rose from 37.5 ps to 50.6 ps (limit 60 ps), and the
  registers' clock skew at SS is 31.5 ps against the own check's limit of
  32.9 ps.
* **SLVT share over the plan's figure for the base.** 25.9% (base), 26.1%
  (``eco148``) and 26.8% (``eco152``) of standard cells are SLVT, over the 24%
  that the plan set for the base; the cap of 32% is met. The changes of
  ``eco148``'s and ``eco152``'s rounds that served only ``scan_en``'s former
  functional paths (the register bridge's SLVT x4 scan flops among them) were
  not taken back, and the functional round's third repair swapped cells on
  existing paths under 6 ps as well.
* **Cells of the xp and x1p sizes.** The flow's keep-out list names them, as
  the platform's does, to ease routing congestion. The delivered layouts hold
  2,421 (base), 2,440 (``eco148``) and 2,460 (``eco152``) logic cells of these
  sizes, counted by cell name in the final DEFs of release-1.5, with fill
  cells left out; that is about 2.5% of the 98,125 placed cells. Most were not
  placed by the rounds: revision A's base layout already holds 2,414. The
  synthesized netlist has none; the flow's timing repair at the floorplan,
  which resized 38,450 cells, left 5,958, and later repairs brought them to
  2,414 by the clock tree. That repair did not keep to the list, and why was
  not examined. ``eco148``'s timing round added 12 net and ``eco152``'s rounds
  11 more (2,426 and 2,437 in revision A's layouts), the functional round
  added 7, 14 and 23, among them one HB1xp67 hold buffer in ``eco152``, and
  the reset round added none. What shows them acceptable on these layouts: on
  every grade the router reported no violation, and sign-off's routing check
  found 0 rule violations, 0 shorts and 0 open nets, its LVS found 0 shorts
  and 0 open nets, and its DRC 0 violations. Sign-off's DRC deck runs on 63 of
  the die's 312 windows, so not every one of these cells was checked against
  the design rules, and the LVS traces metal to the cells' pins without
  extracting devices. Sign-off has no rule against the sizes themselves.
* **The revision A bad case ends undecided.** The equivalence of the base's
  functional round netlist against revision A's RTL, that round's bad case,
  ends INCONCLUSIVE (exit 2) rather than with a trace: the two netlists differ
  only after a write to 0x07 or a counted block has crossed the register
  bridge, deeper than the search reaches. The testbench on the final netlists
  (sign-off's gatesim) shows the difference.
* **The register files' clock branch.** It leads the registers by 57.0 ps at
  its latest pin at SS, against about 60 ps planned (our own clock report; see
  Clocks).
* **Pass-through stages at the east end.** Both stages lie at the east end of
  the band, not stage 1 at the west edge as planned, so each input bit crosses
  the block before its first register (see Coefficient pass-through; base
  layout as rebuilt in release-1.5).
* **No board driver in the views.** Timed without one, the views' worst hold
  at SS is -1.18 ps in the base and -1.05 ps in ``eco148`` (+0.04 ps in
  ``eco152``), at the pass-through inputs as far as revision A's views showed.
  A chip that drives them faster than a BUFx2 must add that hold (see Port
  timing).
* **Sign-off's shift-mode audit is slow.** It takes most of each sign-off run:
  the checks that wait for it ended 53 minutes into the base's run of
  signoff-4, and the base's and ``eco152``'s runs side by side took 44 minutes
  in release-1.3. The configurations triple sign-off's time-outs
  (``patience = 3``).
* **Old round generators.** The ``eco152`` round generators before round 6
  still repeat their preamble and their collection of late clock leaves. They
  were not rewritten, since their change lists could not be generated again
  from the same parasitics to show that nothing changed.
* **The clock trunk's double-width rule has no effect.** The router keeps the
  least width on M5 to M7, and the plan records the default width (Routing and
  clock tree). Removing the statement was tried during release 1.1's work: the
  same inputs then route to another base layout (DEF digest 3b247107...
  against d5525219..., 164,410 against 165,816 components), so it stays, with
  the reason in the clock tree script. That trial has no record of its own.
* **Mutants and one-change cases.** A mutant of the correlation array's window
  registers survives every run, because no input can show it. The solver's
  clock-gate mutant is caught by the project's own gate check, not by
  sign-off's benches. On revision C's RTL a third survives (run reset-2). It
  inverts the condition on which the register bridge latches an access's
  address and data, which no host that keeps to the handshake can show.
  Several of REINTERP's one-change cases fail one run only. The testbench page
  lists them; sign-off killed 96.7% of its mutants in release-1.3.
* **Compare points on random cycles.** 2,341 of 49,453 compare points of
  sign-off's RTL check rest on random cycles rather than a proof, all of them
  datapath registers: 1,538 in the output stage, 433 in the solver and 370 in
  the correlation array. Every register of revisions B and C is proved.
* **Typical-only register file views.** See above: every figure through a
  register file is an estimate.
