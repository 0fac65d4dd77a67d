Hand-off constraints at each corner
===================================

In release-1.4 the comparison of the hand-off views with sign-off failed on
``eco148``: timed with the views, functional mode at TT, the path from
``pt_in_valid`` into the pass-through's clock gate had +110.994 ps of setup
slack, where sign-off gave +112.674 ps (-1.680 ps, tolerance 1 ps). The
other 13 items of ``eco148`` and the 14 of the base and of ``eco152``
passed. Runs handoff-5a and handoff-5 below mend it. Both time the views
against the sign-off runs of release-1.4 (commit d67a013), whose DEF files
have the same digests as the ones the views were written from
(62d6d6f62013, 2f956be1888c and 10c5d0023964).

Cause
-----

The port budgets count from the register nearest the mean clock arrival,
named in the SDC by ``-reference_pin``. Sign-off times each mode and corner
in a session of its own: it reads the corner's libraries, the layout and the
corner's parasitics, then the constraints, so it takes the register nearest
the mean at that corner. The views had one SDC for each mode, written in a
session with all three corners loaded, where the constraints take the
register whose largest distance from the mean over the three corners is
least. For ``eco148``'s functional mode that was
``u_output.u_window.center[14]$_DFF_P_/CLK``, where sign-off at TT takes
``u_pred0_bank1.rdata[4]$_DFFE_PP_/CLK``. ``pt_in_valid``'s budget of 50%
of the period counts from that register's arrival, so the views' slack
differed by the two registers' difference in arrival at TT. With sign-off's
register (handoff-5) the path's slack is sign-off's to the thousandth of a
ps, so that difference was the whole 1.68 ps.

Run handoff-5a: one SDC a mode and corner, written by the router
-----------------------------------------------------------------

``flow/handoff_sdc.tcl`` was changed to write one file for each mode and
corner, in a session with the corner's libraries alone and the corner's
parasitics read before the constraints, still in the router. The
``csr_clk`` reference register of every file was sign-off's. The ``clk``
reference register differed from sign-off's in all 18 files, because the
router measures the clock arrivals its own way, and the comparison failed
on two grades:

======  ==========  =========  ============  ==========
grade   mode        corner     difference    result
======  ==========  =========  ============  ==========
base    functional  TT setup   +1.910 ps     fail
base    functional  FF setup   -0.128 ps     pass
eco148  functional  TT setup   -1.966 ps     fail
eco148  functional  FF setup   +0.314 ps     pass
eco152  functional  TT setup   -0.158 ps     pass
eco152  functional  FF setup   -0.432 ps     pass
======  ==========  =========  ============  ==========

Each row is the path from ``pt_in_valid`` into the pass-through's clock
gate. Every other item was within 0.001 ps.

Run handoff-5: the same sessions in OpenROAD
--------------------------------------------

The sessions were moved to OpenROAD, whose timer sign-off runs. OpenROAD
can't read the router's database, so each session reads the flow's DEF with
the platform's LEF files, as sign-off does (commit 5dc40bd). ``write_sdc``
leaves out its time stamp.

* All 18 SDC views name sign-off's reference register for both clocks, as
  read from the ``effective.sdc`` of each mode and corner of release-1.4's
  sign-off runs.
* Apart from the reference registers, the three files of a mode hold the
  same constraints on each grade.
* ``make handoff-correlate-all``: 14 of 14 on each grade. All 36 worst
  setup and hold figures equal sign-off's to 0.001 ps, among them
  ``eco148``'s functional setup at TT, +112.674 ps in both.
* ``make handoff-correlate-bad``: the moved figure, the missing figure and
  the garbled line each failed as required.
* ``make check-views``: 27 of 27 on each grade, largest difference 0.56 ps
  (at SS, on each grade); ``make check-views-bad``: both bad views failed. The
  Liberty views carry no port budgets and kept their digests, as did the
  SPEF, LEF, netlist, database and GDS views.
* A second build of all views gave the same digest for every file.

Not changed
-----------

* The ECO rounds' sessions (``eco/load.tcl``) load the slow and fast corners
  together and so take one reference register for both. Those rounds are
  laid, and changing them would change the layouts. Sign-off, one corner at
  a time, judged each round's result.
* The Liberty views and the shift-mode slack record of ``scan_en`` are
  still written in the router, one corner a session, so their constraints
  take the router's reference register. The Liberty views carry no port
  budgets (their digests did not change with the order in which parasitics
  and constraints were read), and the tools page gives the few ps by which
  the ``scan_en`` record starts early.
* The comparison keeps its 1 ps tolerance, and no difference is listed as
  known.

Release-1.5 (runs/release-1.5.rst) builds these views from a clean clone
and times them against its own sign-off runs.
