Hand-off views of the base revision
===================================

``make handoff-base`` built the views of the base revision from the routed
layout that signoff-2 passed (its DEF and GDS have the digests that sign-off
recorded for that run), and ``make check-views-base`` and ``make
check-views-bad`` checked them. The working tree stood at commit 98d3b71, with
the hand-off make include, its layout scripts, the view check and its bad
cases not yet committed. From an empty folder the views took 66 seconds and at
most 1.7 GB, and the check 10 seconds. Every build gave the same digest for
every file, one of them into another folder.

Views
-----

=================  ===========  ================================================================
file               bytes        sha256
=================  ===========  ================================================================
bdof.odb           184,426,148  a4686cd5114282a0020af37a66c296a1c3d122d8a67135a44764f18bdb905da1
bdof.gds           112,850,206  15695487e13fb7a7314a6e0b5d84fbc5063b50b27cb9c9ea3e8b97095b1638c9
bdof.lef               285,973  111fe64e649426c83c885b262973a973113fc59a1d9d92894f280f08f917224f
bdof.v              12,172,032  5ca3340bf3a008c9403f69658807e92fea7878b909caa467ef1813826817ad1d
bdof_physical.v     19,595,403  3bec8c0144019f97930097e724b3d7ead52e180d59e7c308823eb48ef26ac531
bdof_ss.spef       103,259,316  c47d4c492ce0a7853819330725d2e79e3f6630670943bc75286280d47d92792d
bdof_tt.spef       103,259,316  c47d4c492ce0a7853819330725d2e79e3f6630670943bc75286280d47d92792d
bdof_ff.spef       103,259,316  c47d4c492ce0a7853819330725d2e79e3f6630670943bc75286280d47d92792d
bdof_ss.lib          4,702,475  0488e456a1c94693e38db58472419141f2d3135c489230fbcbad2e151e4b9895
bdof_tt.lib          4,783,051  46676b7701e3fac869f8fb3f0a29b03a084dc770725021b97037c834e41afe78
bdof_ff.lib          4,626,887  d8c2cfd09da4f3d2d7a1db3864ae6a95f6ea5a22ed0b50a79385d5eac3f29302
bdof_func.sdc          853,014  2060363685279a00231ec8c6395ca3ea07ae89746c43bd511bb4e1280e53aa77
bdof_shift.sdc         855,036  e49b37442943c1ed1fd391a57a99c289796c8e69616d02407b8ca6457fc38209
=================  ===========  ================================================================

The database and the GDS are copies of the flow's final ones. ``bdof.v`` is
the flow's final netlist again, apart from its header line, and
``bdof_physical.v`` adds the 68,104 fill, decap and tap cells and the supply
connections. The abstract blocks M1 to M9 over the whole outline, because no
layer over the block is left to the top, and it has all 1,750 pins with the
M9 supply straps. ASAP7 has one set of extraction rules, so the three SPEF
files are one extraction with those rules, written under each corner's name,
and have the same digest.

Each Liberty view was written in a session that loaded only its own corner,
from the functional constraints at 704.2 ps without the line that sets the
board driver (a BUFx2 on every input, the clock ports included). The mode
constraints were written from the committed constraints at 704.2 ps with all
three corners loaded, so their port budgets count from
``u_output.u_window.ring_q[2070]$_DFFE_PP_/CLK``. Their driving cells carry
the name of the SS library.

==================================  ==========  ===========
step                                time        peak memory
==================================  ==========  ===========
copy of the database and the GDS    1.8 s       -
abstract, netlists, extraction      5.1 s       0.59 GB
Liberty view, SS                    13.1 s      1.08 GB
Liberty view, TT                    12.4 s      1.09 GB
Liberty view, FF                    12.6 s      1.08 GB
constraints, functional             9.3 s       1.71 GB
constraints, shift                  9.4 s       1.70 GB
port timing of the layout, SS       3.7 s       0.80 GB
port timing of the layout, TT       3.3 s       0.80 GB
port timing of the layout, FF       3.4 s       0.80 GB
comparison                          3.6 s       0.07 GB
bad cases                           1.9 s       0.05 GB
==================================  ==========  ===========

Each step was run alone with four threads, and its time includes about a
second of make's own start.

The board driver
----------------

The router's model writer gave byte-identical views with and without the
driver line. OpenROAD's, run on the same layout from its DEF, counted the
clock port's driver into every arc, as the table shows for a rising
``cmd_data[0]`` at SS. We leave the line out so that the views do not depend
on the writer. OpenROAD's figures stay 19 to 28 ps off the layout's even
without the driver, which we did not follow up, since the router's views are
the ones delivered.

=======================================  ==========  ==========
source                                   setup       hold
=======================================  ==========  ==========
the layout, no driver                    30.02 ps    61.65 ps
router's view, with or without driver    30.02 ps    61.65 ps
OpenROAD's view, driver kept             -30.84 ps   79.44 ps
OpenROAD's view, driver left out         1.55 ps     42.68 ps
=======================================  ==========  ==========

View check
----------

The check compares the abstract's size and every pin's name, direction, use,
layer and rectangle with the pins of the routed DEF. For timing it samples 35
ports, at least one input and one output of each interface (``cmd``,
``fetch``, ``out``, ``pt``, ``reg``, ``scan``). A session of the hand-off
database with its SPEF, under the constraints that each view was written
from, puts a delay of 0 on each sampled port against its clock and sets the
clock uncertainty to 0, which a view leaves to the top. Setup is the period
less the slack and hold is the negative slack, with the derates on, because
the views carry them in their checks. Clock-to-output is the arrival at the
port with the derates off, because the views hold those arcs plain and the
top derates them once like a cell's. The views' tables are read at zero
transition and at the port net's capacitance (6.26 fF on ``cmd_ready``, the
4 fF load and the wire).

======  =========  =========  ==================  ==================  =======
corner  setup      hold       clock-to-output,    clock-to-output,    result
                              late                early
======  =========  =========  ==================  ==================  =======
SS      0.01 ps    0.01 ps    +0.07 to +0.56 ps   -0.33 to -0.01 ps   pass
TT      0.01 ps    0.01 ps    +0.01 to +0.45 ps   -0.15 to 0.00 ps    pass
FF      0.01 ps    0.01 ps    +0.08 to +0.35 ps   -0.14 to 0.00 ps    pass
======  =========  =========  ==================  ==================  =======

The table gives the view less the layout over 140 figures at each corner
(27 checks passed). Setup and hold agree to the rounding of the tables. The
clock-to-output arcs always err on the safe side, the late ones later and the
early ones earlier. The tolerance is 2 ps, a quarter of the 8 ps hold
uncertainty and 0.3% of the period. The faults that the check is there for
are far larger. The SS view against the FF timing differs by up to 194 ps, a
clock driver counted into the arcs moves them by 32 to 37 ps, and leaving out
the derates moves the setup of ``cmd_data[0]`` by 19 ps.

Each bad case failed on its own line::

    FAIL pin cmd_valid: shapes M4 (0 110.784) (0.084 110.808) in the view, M4 (0 110.976) (0.084 111) in the layout
    FAIL ss cmd_valid setup rise: 153.15 ps in the view, 103.15 ps in the layout

Open and unchecked
------------------

The ``eco148`` views were not built, since its layout was still being made.
``make handoff-eco148`` and ``make check-views-eco148`` take it the same way at
675.7 ps.

Without the board driver the inputs switch in zero time, and the worst hold
slack in the view sessions is then -2.8 ps at SS, -1.0 ps at TT and -1.1 ps at
FF, all at the first pass-through stage (``pt_in_data[224]`` and
``pt_in_data[360]``). Sign-off's +21.4 ps at SS counts the BUFx2. The views
carry this as the hold of those pins, so a top that drives the pass-through
with less delay than a BUFx2 gives will see it there.

The reset ports, ``test_mode`` and ``scan_en`` were not sampled. The resets
are bound only by the one-period maximum delay, and ``test_mode`` is held by
case analysis. The views leave out exceptions that end at a clock, which are
the bounds between ``clk`` and ``csr_clk``, so the arcs of ``scan_en`` against
``csr_clk`` are ordinary setup and hold checks.

The abstract blocks M9 over the supply straps too. Whether the top's grid
accepts a connection to a strap inside that blockage is untried, and no top
has read the views yet. Figures through the register files rest on their
typical-only view and are estimates.
