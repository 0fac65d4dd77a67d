Design plan
===========

Cinnamon-BDOF is the bidirectional optical flow refinement block of the 8K
video decoder. Each of the decoder's two pipes has one instance. For every
bi-predicted 16x16 luma block it reads a reference tile and an initial
prediction of each list, forms the gradients and the five correlation sums of
each 4x4 subblock, solves a regularized 2x2 least-squares system for the
refined motion of each subblock, and then either corrects the bi-averaged
prediction with the gradients or re-interpolates the subblock from its
reference tiles. The arithmetic is defined in the function page, the ports in
the interface specification and the units' ports in the microarchitecture
page. This page explains how the pieces fit together, how a block is
scheduled, and how the block is timed, laid out and powered.

The block is flat, with top module ``bdof``, in ASAP7. It has one core clock
``clk``. The base revision (``base``) runs at 1.42 GHz (704.2 ps). The ECO
revision (``eco148``) is a timing ECO on the routed base database and runs at
1.48 GHz (675.7 ps). It serves the 8K120 profile. A second ECO revision
(``eco152``), made on ``eco148``'s layout, runs at 1.52 GHz (657.9 ps).
We expect about 82,000
standard cells and 20 ``fakeregfile_64x64`` register-file macros.

Note that every cell count, area and logic delay on this page is a plan
estimate until trial synthesis, and the measured figures are recorded in
runs/. The ``fakeregfile_64x64`` macro has a typical view only (characterized
at 0.7 V and 25 C), so every timing figure that involves a macro is an
estimate too.

Units and data flow
-------------------

==========================  ======================================================  ==============
unit (module)               function                                                cells, 4 lanes
==========================  ======================================================  ==============
``bdof_cmd``                command skid buffer, two-entry queue, field decode      0.6k
``bdof_fill`` (four)        fetch beat unpacking, bank writes, row count per        2.5k
                            tile half
``bdof_seq``                block sequencer, tile halves, read-port slots           1.5k
``bdof_corr``               row windows, gradients of both lists, five              15k
                            products a sample, subblock accumulators
``bdof_solver``             normalization, determinant and numerators,              8.5k
                            reciprocal lookup and multiply, clamp, motion store
``bdof_output``             row windows, gradient correction, 8-tap filters of      44k
                            both lists, bi-average, clip
``bdof_outbuf``             output double buffer and the output port                1.5k
``bdof_csr``,               registers and the request/acknowledge crossing          2k
``bdof_csr_bridge``
``bdof_passthru``           two register stages of the 512-bit coefficient bus      1.1k
scan, clock gates, margin                                                           7k
total                                                                               about 82k
==========================  ======================================================  ==============

The macros, clock gates, reset synchronizers and level synchronizers sit
behind the wrappers ``bdof_sram_64x64``, ``bdof_clock_gate``,
``bdof_reset_sync`` and ``bdof_sync``.

A block moves through the design as follows.

1. ``bdof_cmd`` accepts the command into its two-entry queue. The registers
   LAMBDA and THRESH are stored with it at the acceptance edge, so a register
   write never splits a block.
2. The four ``bdof_fill`` instances write the two reference tiles and the two
   predictions into tile half ``n mod 2`` of their banks (block ``n`` after
   reset). Each reports how many complete rows it has written into each half,
   so consumers may start before a tile is complete.
3. ``bdof_seq`` grants the block to the correlation array once a command is
   queued and the half is owed to it. ``bdof_corr`` walks the prediction in
   pixel-row order, ``LANES`` samples a cycle. The four subblocks of a
   subblock row complete in four consecutive cycles, so the solver sees a
   burst of four sums.
4. ``bdof_solver`` takes one subblock a cycle, never stalls, and writes the
   refined motion into the motion store at most 18 cycles after the
   subblock's last row entered the correlation array. The row enters when
   the array's gradient stage takes it. The testbench measures 13 cycles from
   there, of which 9 are the solver's own, from its sums to the store.
5. ``bdof_output`` follows one subblock row behind. Once all four motions of a
   subblock row are stored, it walks the row's four pixel rows and writes the
   corrected subblocks, and then re-interpolates the others from the
   reference banks. It writes output macro ``n mod 2``.
6. ``bdof_outbuf`` drains the output macro in subblock raster order, a
   subblock once its four rows are written, as 64 beats of four samples.
7. The half is released once the output stage has finished the block and all
   four fills hold their complete tile. The fills can then write block
   ``n + 2`` into it.

The pass-through is independent of all of this. It carries the entropy
decoder's 512-bit coefficient bus across the block in two register stages on
``clk``, on a reset of its own (``pt_rst_n``).

Schedule
--------

All figures in this section are for four lanes. A block takes 256 / ``LANES``
cycles, 64 at four lanes, and the locked throughput goal holds the product of
cycles a block and lanes to 256 at most. Counting from the cycle in which the
correlation array starts block ``n`` in half ``h``, the steady state in
gradient-correction mode looks like this:

=========  ==================================================================
cycle      event
=========  ==================================================================
0          correlation starts block ``n`` in half ``h``
16         sums of subblock row 0 complete (one subblock a cycle)
about 40   the four motions of subblock row 0 are stored, and the output
           stage starts block ``n``
64         correlation starts block ``n + 1`` without a pause
104        the output stage finishes block ``n``, and half ``h`` is released
110        the first three prediction rows of block ``n + 2`` are written
           (6 beats)
126        the first eleven reference rows of block ``n + 2`` are written
           (22 beats)
128        correlation starts block ``n + 2`` in half ``h``
168        the output stage starts block ``n + 2``
=========  ==================================================================

Prediction read slots
~~~~~~~~~~~~~~~~~~~~~

The prediction banks have one read port, which the correlation array and the
output stage share in fixed slots. A free-running toggle gives every other
cycle to each of them. All ten prediction banks are read at the same address,
so one read returns a whole row of both lists, and the data appear two cycles
after the read is issued. A pixel row takes four cycles at four lanes, which
gives each consumer two slots a row. It needs one of them, and the spare slot
is used to read ahead. The reference banks are read by the output stage alone.

Row windows
~~~~~~~~~~~

Pixel row ``i`` of a block needs prediction rows ``i``, ``i + 1`` and
``i + 2`` of each list, because the vertical gradient uses the rows above and
below. Both the correlation array and the output stage therefore keep a
window of six rows per list: three in use and three read ahead. During the
last pixel rows of a block the spare slots read rows 0, 1 and 2 of the next
block's half, so the first three rows of the next block are in place at the
boundary and neither unit pauses.

We first planned two rows read ahead. That leaves row 2 of the next block
unread at the boundary, and its read has to wait for the next slot and the
two-cycle read latency. That costs about three cycles a block (67 cycles, and
67 x 4 = 268 fails the goal). With no read ahead at all the walk takes about
70 cycles a block.

Motion store and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output stage can fall a whole block behind the correlation array, for
example after a re-interpolated block or while ``out_ready`` is held low.
The solver never stalls, so its results go into a motion store of 16 entries
per tile half, which is freed with its half. A store of one subblock row would
be overwritten in that case.

The output stage walks every subblock row in 64 / ``LANES`` cycles, which
gives a corrected subblock 16 / ``LANES``, and then takes 48 / ``LANES`` more
for each re-interpolated subblock. A re-interpolated subblock therefore costs
64 / ``LANES`` cycles, four times a corrected one where the specification asks
for three, and a re-interpolation block takes 256 cycles at four lanes. The
interface specification (Throughput) gives the time of a subblock row with
``k`` re-interpolated subblocks. A slow block holds its half longer, and the
fetch sees that as ready held low.

The output stage completes a subblock row at the end of its 16 cycles, and the
port drains its 16 beats in the next 16 cycles. The last subblock row of
block ``n`` is complete at cycle 104 and drained by cycle 120. Block ``n + 2``
starts writing the same output macro at cycle 168, so each output macro is
free again about 48 cycles before it is reused.

Fill budget
~~~~~~~~~~~

A consumer may start on a half as soon as the rows it needs are written. The
correlation array needs three prediction rows (6 beats) and a re-interpolated
subblock row needs eleven reference rows (22 beats). A half is released about
104 cycles after the correlation array started it. Block ``n + 2`` uses the
same half, and its correlation starts at cycle 128 and its output stage at
cycle 168. The budgets are therefore

* predictions: 104 + 6 = 110 <= 128, 18 cycles of slack,
* references: 104 + 22 = 126 <= 168, 42 cycles of slack.

The read-ahead takes the first three prediction rows in the last correlation
slots before cycle 128, a few cycles before the boundary, which leaves about
14 cycles of real slack on the predictions. A fetch port must deliver one tile
every 64 cycles, which is 36 beats for a prediction and 46 for a reference
tile at one beat a cycle.

Memories
--------

All 20 macros are the kit's ``fakeregfile_64x64``, each behind
``bdof_sram_64x64``, which registers the read data next to the macro and has
its own simulation model.

==================  =========================================
macro               ``fakeregfile_64x64``
==================  =========================================
size                8.36 x 28 um (234.08 um2)
organization        64 words of 64 bits, one read and one
                    write port
pins                left edge, M4
blockage            M1 to M4 over the whole macro
power               M4 rails, VDD and VSS
clock to output     218 ps (typical view)
setup and hold      50 ps (typical view)
==================  =========================================

Each tile buffer is split into two halves of 32 words, one block each. Half
``h`` is addresses ``32h`` to ``32h + 31``. One read returns a whole row of a
list, one word from each bank at the same address. The word layouts are in the
microarchitecture page (Memories).

==============  ======  ===================  ==========================  ==============
store           macros  word                 row of a list               words a block
==============  ======  ===================  ==========================  ==============
reference       8       6 samples x 10 bits  4 banks, 24 slots for 23    23 of 32
(4 per list)            (60 of 64 bits)      samples
prediction      10      4 samples x 14 bits  5 banks, 20 slots for 18    18 of 32
(5 per list)            (56 of 64 bits)      samples
output          2       4 samples x 10 bits  one 4-sample row of a       64 of 64
(one a block)           (40 of 64 bits)      subblock
==============  ======  ===================  ==========================  ==============

Reference beats are written directly, the first beat of a row to banks 0 and
1 and the second to banks 2 and 3. A prediction row is written into all five
banks once its second beat has arrived, from a 126-bit holding register.

Sizing parameter
----------------

``LANES`` is a parameter of the top. It sets the number of samples the
correlation array and the output stage handle a cycle, at about 13.5k cells a
lane.

=====  ================  ===========  ===========================================
LANES  cycles a block    cells        status
=====  ================  ===========  ===========================================
4      64                about 82k    planned
2      128               about 55k    accepted
3      at least 86                    rejected at elaboration
=====  ================  ===========  ===========================================

Three lanes are rejected because neither a four-sample subblock row nor a
16-sample row splits into threes. Even with every lane busy in every cycle a
block would take 86 cycles, and 86 x 3 = 258 misses the goal of 256 whatever
the design does. The top stops elaboration for any value other than 4 or 2.

``LANES`` stays at 4 unless trial synthesis shows a count nearer 82k at 2
lanes, or more than one sign-off level fits (about 110k cells). At two lanes
the schedule above doubles, but the fill beats and the solver's 18 cycles do
not, so every budget of the schedule gets looser.

Clocks and resets
-----------------

======================  ================  ===================================
clock                   period            use
======================  ================  ===================================
``clk``                 704.2 ps (base),  every unit, the register bridge's
                        675.7 ps          core half, the pass-through
                        (``eco148``)
``csr_clk``             10 ns             register port and the bridge's
                                          register half
both, in scan shift     10 ns             shift mode
======================  ================  ===================================

The two clocks are asynchronous. The only crossing is the register bridge,
which passes the request and acknowledge levels through two-flop
synchronizers and the address, data and read data as buses held stable by the
handshake. Each crossing is bounded by a maximum delay of one ``clk`` period,
and hold is not checked on it.

There are two timing modes. The functional mode (``constraints/bdof_func.sdc``)
holds ``test_mode`` and ``scan_en`` at 0 by case analysis, since the chip
drives both only in test and the specification has no at-speed capture mode;
their port budgets stay in the file. Shift mode (``constraints/bdof_shift.sdc``)
runs both clocks at 100 MHz, holds ``test_mode`` at 1 and leaves ``scan_en``
free, so that it times the scan enable's paths into every scan flop and clock
gate and the capture paths beside the shift paths. There ``scan_en`` has 40%
of the shift period as input delay against each clock, and each pairing
across the two clocks is bound by one shift period, with hold not checked,
because the tester holds it for a whole shift period around each switch. The
bounds name their ends, the scan enable pins of the other clock's flops and
clock gates (77 on ``csr_clk``, 15,192 on ``clk``), because a path's start
point is the port itself and sign-off's exceptions check found no path under
a ``-through`` form (runs/constraints-1.rst). The functional crossings keep
their bound of one ``clk`` period in both modes, and fit it in shift mode
too. Synthesis, the flow and the ECO rounds read implementation constraints
(``constraints/bdof_impl.sdc``) that leave ``scan_en`` free with its
functional port budget, so that they build and repair the scan enable's tree
and the shift paths too. With them synthesis writes the same netlist, byte
for byte, as before the modes were split (runs/constraints-1.rst), so every
layout stays as built; the release run rebuilds all three and compares their
DEF digests.

There are three resets, ``rst_n`` and ``pt_rst_n`` on ``clk`` and
``csr_rst_n`` on ``csr_clk``. ``rst_n`` is the decode pipe's reset, which the
command source, the fetch and reconstruction share, so tile transfers restart
at a tile boundary after it. The pass-through has its own reset so that a core
reset never drops coefficient beats, which belong to another unit. Each reset
is asserted asynchronously and released through a ``bdof_reset_sync``, five in
all. ``rst_n`` has three. The core copy (``u_rst_core``) resets the core, the
port copy (``u_rst_port``) gates only ``cmd_ready``, the four
``fetch_*_ready`` and ``out_valid``, and a copy on ``csr_clk``
(``u_rst_core_csr``) clears the register bridge's request level.
``csr_rst_n`` (``u_rst_csr``) and ``pt_rst_n`` (``u_rst_pt``) have one each.
Every logic flop uses a synchronous reset from its synchronizer's output.
ASAP7 has no scan flop with an asynchronous reset, and this way every logic
flop can become a mux-D scan flop.

While a synchronized reset is asserted it forces every clock gate of its
domain open, so the clearing edges reach the gated flops. Synchronizers,
boundary input registers and ready flops run on the ungated clock. Without
this, a sequencer in reset would close the gates in front of the flops it is
meant to clear.

The minimum length of each reset is given in the interface specification
(Resets), four edges of the reset's own clock. The synchronizer's output falls
at once, but it reaches the flops and the clock-gate enables through a
buffered net that may be late for the first edge. The gate latches are open
by the low phase after that edge, so the second edge is the first that is
sure to clear every flop of the domain, synchronizer stages included. The
other two edges are margin. The copy of ``rst_n`` on ``csr_clk`` needs no
``csr_clk`` edge within the pulse, because it masks the request level from the
assertion and holds it in reset until two ``csr_clk`` edges after the release.

The release also passes through the synchronizer, which lets go after the
second or third rising edge, depending on where the release falls against the
first. The flops load from the edge after that, the third or the fourth, so a
pass-through beat may first be sampled at the fourth rising edge after
``pt_rst_n`` is released (interface specification, Resets). The port copy of
``rst_n`` lets go two edges after the core copy, because its first stage takes
the core copy's second stage. The readies and ``out_valid`` behind ``rst_n``
therefore stay low for at least four edges after the release, and no
handshake completes while the logic behind a port is still in reset.

Clock gating
~~~~~~~~~~~~

Each unit has its own ``bdof_clock_gate`` (the kit's ICGx1 in LVT). Its enable
is high while the unit has work or its reset is asserted, and its test enable
is ``scan_en``. The pass-through's data stages are gated by their valid bits,
so an idle coefficient bus costs only the clock to its two valid flops.

Scan
~~~~

We use full scan with 16 chains, stitched by location after the first global
placement. Chains 0 to 14 are on ``clk`` and chain 15 is on ``csr_clk``, so no
chain crosses between the clocks. The flops are swapped to scan flops after
the floorplan. Reset and crossing synchronizers stay off the chains, and no
chain ends on the first stage of a synchronizer. In ``test_mode`` each
synchronized reset follows its reset pin, so the tester controls the resets
directly. ``scan_en`` opens every clock gate and gets a buffer tree of its
own. Shift runs both clocks at 100 MHz. The macros are not on the chains, but
their read registers are. The chain lengths are recorded in runs/ at the first
stitching.

Timing budgets
--------------

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast (FF) corners, with 5% OCV, a setup uncertainty of 3% of the period
and a hold uncertainty of 8 ps. The limits hold both revisions to a setup
uncertainty of at least 21.1 ps, 3% of the base period, so the ECO revision
takes 21.1 ps (3.1% of its period) and not 20.3 ps.

Register stage
~~~~~~~~~~~~~~

At the slow corner an SDFHx1 to SDFHx1 stage has 73 ps of clock to output and
24 ps of setup. The 5% OCV applies to the launch path, and on about 100 ps of
unshared clock it costs about 10 ps. With period ``T`` and uncertainty ``U``
the LVT logic of a stage may take (T - U - 24) / 1.05 - 73 - 10:

===========================  ============  ============
item                         base          ``eco148``
===========================  ============  ============
period                       704.2 ps      675.7 ps
setup uncertainty            21.1 ps       21.1 ps
flop setup                   24 ps         24 ps
after the launch derate      627.7 ps      600.6 ps
clock to output              73 ps         73 ps
unshared clock OCV           10 ps         10 ps
logic budget                 544.7 ps      517.6 ps
===========================  ============  ============

We round the 518 ps down and pipeline the RTL for about 515 ps of LVT logic
from the start, so that the ECO revision needs only sizing. At the base
period the same stage has about 27 ps to spare.

The bound of 18 cycles from the last row to the stored motion is a bound on
pipeline depth, and it holds at both clocks. The correlation array takes four
of the 13 cycles (its product, lane-sum and sums registers and the solver's
input register), and the solver nine. It covers the registers at the solver's input and
output, the 16-bit determinant and numerator products (two stages), the
subtraction, the normalization, the lookup, the reciprocal multiply (two
stages), rounding and clamp.

Macro paths
~~~~~~~~~~~

Each macro's own arcs get a 10% derate because its view is typical only, so
the read path is 218 x 1.10 = 240 ps from the macro clock to data. The read is
registered next to the macro. The macros' clock pins hang on a branch of their
own that arrives about 60 ps ahead of the registers. The read path gains those
60 ps, and the macro's input hold of 55 ps (50 ps before the derate) is met
by the skew and not by thousands of hold buffers. The write and address paths
into the macros lose the same 60 ps. With the macro's 55 ps setup they still
have (675.7 - 21.1 - 55) / 1.05 - 73 - 10 - 60, about 428 ps, at the ECO
period.

Margin for the ECO
~~~~~~~~~~~~~~~~~~

The 1.48 GHz period takes 28.5 ps from every register-to-register slack, since
the uncertainty stays at 21.1 ps. The base flow therefore repairs setup with a
margin of 35 ps, which leaves about 6.5 ps on a repaired endpoint at 675.7 ps.
The ECO then starts from few violators. With a margin of 25 ps every repaired
endpoint would fail by up to 3.5 ps. At sign-off the routed base missed the
ECO period on 27 endpoints by at most 4.9 ps (runs/eco148-0.rst).

Ports
~~~~~

Every port is registered at the boundary, except the ready outputs, which
come from a flop through at most the reset gate. Budgets are shares of the
port clock's period outside the block, counted from the mean clock arrival at
the registers. The rest of the period is left inside.

======================  =========  ==========  =============  =============
interface               clock      outside     inside, base   inside, eco148
======================  =========  ==========  =============  =============
command, fetch, output  ``clk``    40%         422.5 ps       405.4 ps
pass-through            ``clk``    50%         352.1 ps       337.9 ps
register port           csr_clk    45%         5.5 ns         5.5 ns
scan, ``test_mode``     ``clk``    40%         422.5 ps       405.4 ps
every port, shift mode  both       40%         6.0 ns         6.0 ns
======================  =========  ==========  =============  =============

The minimum input delays are 0. About 1,100 input bits go straight into a
register at the pin (1,075 on ``clk`` and 42 on ``csr_clk``), and at the fast
corner each fails hold by 6 to 9 ps. We budget about 1,100 small hold buffers
(about 80 um2) at these registers, in the north band and along the west edge.
The count and area are recorded in runs/ at the first hold repair.

Floorplan
---------

The first estimate is 12.5k um2 of standard cells at synthesis and
20 x 234.08 = 4,682 um2 of macros. At a starting utilization of 62% the core
is (12,500 + 4,682) / 0.62, about 27.7k um2. At the requested aspect of about
2.2:1 that is 247 x 112 um (27,664 um2). The outline is fixed from trial
synthesis and added as a goal on the die area at RTL freeze.

The floorplan follows the data flow from north to south. Fetch data enter at
the north edge, go into the tile banks right below, are read down into the
correlation array and the solver, and the output stage below them writes the
output macros next to the output pins on the south edge.

The placement picture in the README (runs/placement.png) shows the placed
cells of the base grade's revision B layout coloured by unit: the row of 18
tile register files under the fetch ports on the north edge, the two output
register files at the south centre above the output pins, and the
pass-through band (striped rows) along the south edge between its pins on
the west and east edges. Cells without a unit name take the unit of the nearest
named cell on their nets, and clock-tree buffers stay black.

==================  ======  ==========  ================================================
band, north first   depth   area        contents
==================  ======  ==========  ================================================
north band          5 um    1,235 um2   fetch input registers, ready flops, hold buffers
macro row           28 um   6,916 um2   18 tile macros (4,213 um2), eight channels of
                                        9 um (2,016 um2), two row ends of about 12 um
                                        (686 um2)
logic region        54 um   13,338 um2  correlation array, solver, output stage, two
                                        output macros (468 um2)
pass-through band   25 um   6,175 um2   coefficient bus wires, output port logic and
                                        part of the output stage, under a 50% partial
                                        placement blockage
total               112 um  27,664 um2
==================  ======  ==========  ================================================

North band and command logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch ports sit on the north edge in the order ref0, pred0, pred1, ref1
from west to east, and their registers and hold buffers sit in the band under
their pins. The command queue, the sequencer and the register bridge sit in the
north-west, near their pins on the west edge.

Macro row
~~~~~~~~~

The 18 tile macros form one row below the north band in the same order as the
fetch ports: list 0 references (4), list 0 predictions (5), list 1
predictions (5), list 1 references (4). They are unrotated and stand in
back-to-back pairs (R0 and MY), so each pair shows a pin edge to each side.
Between pairs there is a channel of about 9 um where two pin edges meet, with
room for both macros' write registers, read registers and hold buffers. Nine
pairs and eight channels take 18 x 8.36 + 8 x 9 = 222.5 um, and the remaining
24.5 um give about 12 um at each end of the row for the two outer pin edges.
The macros block M1 to M4, so the read buses leave the channels and cross the
macros on M5 to M7.

Logic region
~~~~~~~~~~~~

The correlation array sits under the ten prediction banks at the centre, with
the solver under it. The output stage spreads below. List 0's filters are in
the west under the list 0 reference banks, list 1's in the east, and gradient
correction and averaging at the centre. The two output macros sit just above
the pass-through band at the south centre, with their pins towards the output
port logic, and ``out_*``, ``clk`` and ``rst_n`` are on the south edge below
them.

Pass-through band
~~~~~~~~~~~~~~~~~

The coefficient bus must not cut across the macro field or the convergence
of the bank read buses. Its pins are on the lower halves of the west and east
edges. Stage 1 is placed against the west edge, stage 2 against the east edge,
and the 512 wires between them run in a band about 25 um deep along the south
edge on M4 and M6. The band has 520 M4 tracks (48 nm pitch) and 390 M6 tracks
(64 nm pitch), 910 in all, for the 512 wires, the M6 power straps and the
output logic's own horizontal routing.

The band is not left empty. Without cells in it, nearly all the logic would
have to fit into the 54 um region between the macro row and the band, which
would be about 90% full before repair. The band therefore holds the output
port logic and part of the output stage under a partial placement blockage
of about 50%.

Utilization
~~~~~~~~~~~

The logic region less the output macros (12,870 um2), the macro channels
(2,016 um2) and the free half of the band (3,088 um2) give 17,974 um2 for the
general logic, so 12.5k um2 of cells average about 69%. The north band and the
row ends hold the boundary registers and the control logic next to their pins.
The placed utilization and the global-route congestion of the trial floorplan
are recorded in runs/.

Power grid
----------

======  ==========  ==========================================================
layer   direction   use
======  ==========  ==========================================================
M1, M2  along rows  followpins of the standard-cell rows
M5      vertical    straps, also joining the macros' M4 rails
M6      horizontal  straps
M7      vertical    straps
M8, M9  mesh        M9 straps are the block's supply pins (VDD and VSS)
======  ==========  ==========================================================

Static IR drop is limited to 3% of 0.63 V, 18.9 mV, on each rail, at the slow
corner's power for the workload's activity. Each macro counts as 1.5 mW
(2.4 mA at 0.63 V, 30 mW for all 20). The cells' power comes from the
sustained workload run's activity, and the drop is recorded in runs/ at the
first power-grid analysis. In the chip this limit is the block's own share,
since the top's drop adds to it.

Routing and clock tree
----------------------

Signals route on M2 to M7, with M1 inside the cells. M8 and M9 carry power
only.

The clock enters at the south centre. The tree uses LVT buffers with its wires
on M5 to M7. The trunk nets carry a rule of double width and spacing, but the
router lays them at the least width and spacing as tapered wire, because on
M5 to M7 the cuts under a wide wire would have to be as wide as the metal and
the layers' width tables hold no double width. We kept the default width. The
base layout's clock-pin slew is 37.5 ps at the typical corner against the
limit of 60 ps, and its register skew 21.7 ps at SS (sign-off run 2 and the
clock check of runs/checks-1.rst), so a wider trunk would buy nothing that a
limit asks for. The rule stays assigned in the clock tree script, which is
frozen with the base, and has no effect on the wires. The macros' clock
pins hang on their own branch, about 60 ps earlier than the registers (see
Macro paths). ``csr_clk`` enters on the west edge and drives only the
register half of the bridge, whose flops form scan chain 15. Skew and
insertion delay are measured by the project's own scripts and recorded in
runs/.

ECO revision
------------

At netlist freeze the RTL, macro placement, pins, power grid and outline
freeze. The clock tree keeps its structure, and only its buffers may change
size.

An ECO round is a script on the routed base database. It may resize cells,
swap their threshold flavour and insert buffers, and then routes
incrementally. Each round is proved equal to the frozen RTL and signed off
again with the same limits, a table of the frozen items and a period goal of
675.7 ps. Each round's slack is recorded in runs/, and the ECO rounds page
gives every round's slack in one table per grade.

===================================================  ========================
limit                                                value
===================================================  ========================
ECO footprint over all rounds (resized, swapped,     3% of the base's
added or moved instances, without tap, fill and      standard-cell instances,
decap cells)                                         about 2,460 at 82k
SLVT share of standard cells at base sign-off        24%
SLVT share after every ECO round                     32%
===================================================  ========================

LVT is the main flavour, for flops and clock buffers too, and RVT may recover
leakage. The 8% between the two SLVT caps is more than the 3% footprint, so
the footprint limits the ECO, and the 35 ps repair margin is what keeps its
work small.

The revision closed in one round (runs/eco148-1.rst). It gave 94 cells their
SLVT or LVT twin, 39 cells another cell of the same footprint (among them the
register bridge's csr_clk scan flops whose scan enable misses its bound, as
SLVT x4 flops, which have the shortest scan enable setup), and moved six scan
enable pins off a repeating buffer, 133 cells or 0.14% of the base's in all,
with no cell added.

``eco152`` starts from ``eco148``'s layout and keeps its rules: the same
frozen items against the base, the same footprint counted from the base over
both revisions' rounds, and a setup uncertainty of 21.1 ps (3.2% of
657.9 ps). Three rounds (runs/eco152-1.rst to eco152-3.rst) brought the
register paths to within 1.2 ps of 657.9 ps with threshold swaps, larger and
smaller drives, SLVT x4 scan flops in the register bridge and useful skew at
twelve clock leaves, each resized in place. A fourth round that split the
scan enable tree's loads was not kept (runs/eco152-4.rst). Up to that point
functional timing left ``scan_en`` free with a 40% input budget on ``clk``,
and its paths into the register bridge's ``csr_clk`` flops and into one
clock gate stayed 2.6 ps short. The chip holds ``scan_en`` low in functional
use, and the specification has no at-speed capture mode, so the functional
constraints now hold it at 0 by case analysis, as they hold ``test_mode``,
and shift mode times it at 100 MHz against both clocks, each pairing across
them bound by one shift period. The implementation constraints that
synthesis, the flow and the rounds read still leave it free, so every layout
stays as built. Under the corrected constraints round 3 left one register
path 1.2 ps late, and round 6, four cell swaps on that path, met 657.9 ps
(runs/eco152-6.rst). ``eco152`` is therefore the 1.52 GHz revision, with
1,197 cells changed from the base (1.23%) and 26.6% SLVT. Its setup margin
at SS is 0.02 ps: a timing ECO on the frozen layout reached 1.52 GHz once
functional timing no longer carried the test enable, but with nothing to
spare.

Netlist revision B
------------------

Revision A is the RTL that the three grades were built and signed off from
(frozen at commit 3f0dd4c). Revision B adds one register, REINTERP at address
0x07, which counts the re-interpolated subblocks of completed blocks, and
nothing else: no port, clock, macro, clock gate or unit changes. Revision B's
RTL is frozen at commit a188d81, and revision C (below) is the delivered
design.

The count is kept in three places, each on the clock branch of its own unit
and so behind that unit's clock gate:

==============  ====================================  =====  ==================
unit            register                              flops  updated
==============  ====================================  =====  ==================
output stage    ``reinterp_count_q``,                 11     the cycle after
                ``block_reinterp``,                          each subblock row
                ``row_started_q``                            starts
output buffer   ``reinterp_slot_q`` (one a buffer),   15     at each subblock,
                ``sent_reinterp``                            and at the block's
                                                             last row read
register block  ``reinterp``, beside BLOCKS           32     when BLOCKS counts
                                                             a block, or at a
                                                             write
==============  ====================================  =====  ==================

The output stage adds each row's re-interpolated subblocks to its 5-bit
counter in the cycle after the row starts. At the block's last row it
latches the block's count and clears the counter in that cycle, so the next
block's decisions, which follow without a pause, count afresh. The output
buffer writes the count into the slot of the buffer that the block fills,
and moves it into ``sent_reinterp`` when the block's last row is read, since
the buffer can then take the next block while the last beats still wait for
``out_ready``. The register block adds ``sent_reinterp`` in the ``clk`` cycle
in which BLOCKS counts the block. Every new flop is a scan flop with a
synchronous reset from ``rst_n``'s synchronizer.

The base layout is still built from revision A and routed as released, and
the timing rounds of eco148 and eco152 stay proved against revision A. The
build recovers revision B from a copy of ``rtl/`` with the committed reverse
patch ``eco/revision_b.patch``, checks it against the digests of revision B's
files, and recovers revision A from it with ``eco/revision_a.patch``, so an
exported tree without history rebuilds every layout. ``make check-revision-a`` compares the three
layouts with release 1.2's DEF digests before the functional round starts.

Functional round
~~~~~~~~~~~~~~~~

Revision B reaches each grade (base at 704.2 ps, eco148 at 675.7 ps, eco152
at 657.9 ps) as a functional ECO laid last on that grade's routed database,
not as a new implementation. Synthesis maps revision B's new logic alone as
a patch (``eco/reinterp_patch.sv``, 401 cells with 58 flops), whose inputs
are nets of the routed netlist. A script writes the change list of each
grade from its DEF. It places the new cells in free sites beside the logic
they connect to, connects each new flop to an existing leaf net of its
unit's clock branch, and stitches it into the nearest ``clk`` chain (chains
7, 10 and 12 grow by 15, 32 and 11 flops, and chain 15 on ``csr_clk`` is
unchanged). No placed cell moves, and only the changed nets are routed.

Two repair rounds follow at the grade's period, each written from the
parasitics of the round before as sign-off extracts them: the first buffers
the count's long nets from the output buffer to the register block and
sizes what is late, the second swaps flavours and sizes with a margin of
6 ps. The footprint counts every cell added, resized, swapped or moved from
the signed-off base over all rounds of the grade, and stays within 3%. The
SLVT cap of 32% and the clock-tree rule (only new sinks on existing leaves
and resized buffers) hold as for the timing rounds. Each grade's final
netlist is proved equal to revision B's RTL with ``scan_en`` held at 0, and
the same proof against revision A's RTL must fail. The rounds and their
slack are recorded in runs/functional-1.rst and tabled on the ECO rounds
page. Release 1.3 delivered revision B on the
three grades, signed off in one run from a clean clone
(runs/release-1.3.rst).

Netlist revision C
------------------

Revision C changes the reset handling between the ports, the register bridge
and the core, and nothing else: no port, register, clock, macro or clock gate
is added. ``rtl/``, the model, the testbench and the specification describe
revision C, the delivered design.

* ``rst_n`` gets a fifth synchronizer, ``u_rst_core_csr`` on ``csr_clk``. It
  clears the bridge's request level, and together with ``csr_rst_n``'s
  synchronizer it masks that level at the input of the request synchronizer
  into ``clk``, from the assertion of either reset. A request level that
  powers up high, or that stands when ``rst_n`` arrives, therefore never
  reaches the core with the address and data that the bridge does not reset.
  A request that the host still holds is raised again after the release.
* The port copy of ``rst_n``'s synchronizer (``u_rst_port``) takes the core
  copy's second stage into its first stage instead of a constant. The ports
  release two ``clk`` edges after the core copy, whichever edge each first
  stage resolves on.

The interface specification (Resets, Register access and resets) gives the
outcomes. The probe ``tb/bdof_reset_probe.sv`` tests both changes from forced
power-up and release states, and fails on revision B's RTL.

Reset round
~~~~~~~~~~~

Revision C reaches each grade as a further functional ECO, the reset round,
laid on the routed layout that the grade's functional round left.
``scripts/reset_eco.py`` writes the change list from that layout's DEF, and
the build checks that it equals the committed list (``eco/reset_*.changes``).
The round moves the D input of ``u_rst_port.meta`` from its tie cell to the
core copy's second stage, and adds seven cells: the two flops of
``u_rst_core_csr`` (DFFASRHQNx1, off the scan chains like every synchronizer)
on the leaf net of ``csr_rst_n``'s synchronizer, two inverters, its
test-mode bypass (AO22), an AND2 on the request flop's D and an AND3 at the
first stage of the request synchronizer. The freed tie cell feeds the new
first stage. No placed cell moves, only the 17 changed nets are routed again,
and no repair round is needed. Each grade's final netlist is proved equal to
revision C's RTL, and the footprint, SLVT and clock-tree rules hold as for
the functional round. The round is recorded in runs/reset-1.rst and its slack
is tabled on the ECO rounds page. Release 1.4 delivers revision C on the
three grades (runs/release-1.4.rst).

