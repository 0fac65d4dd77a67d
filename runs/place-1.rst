First floorplan and placement
=============================

``make place`` on the RTL of commit 5ca9721, eight threads, took about one
minute from synthesis to the placed DEF. Timing is at the slow corner with
ideal clocks and placement parasitics, before the clock tree and before any
setup repair.

Floorplan
---------

The core is 235.0 x 106.7 um (2.20:1), which puts the synthesized cells and
macros at 62.1% of the core. The 18 tile register files stand in one row of
back-to-back pairs under the north band, with 8.42 um channels at the pin
edges, and the two output register files sit above the pass-through band.
14,844 flops were swapped for their scan twins after the floorplan, and the
ten synchronizer and reset-synchronizer flops stayed plain.

The detailed placer counted a 50% partial blockage over the pass-through band
as a full one and stopped with utilization over 100% (DPL-0038). The band is
now blocked by full blockages on every other pair of rows, with those rows
removed so that no tap lands under a blockage, which keeps half of the band
for cells as planned.

Results
-------

============================  ===========  ===========
figure                        704.2 ps     675.7 ps
============================  ===========  ===========
setup WNS                     -80.5 ps     -96.8 ps
setup TNS                     -468 ps      -3,190 ps
register-to-register WNS      -22.5 ps     -50.1 ps
============================  ===========  ===========

92,904 cells with taps, 13,073 um2 of cells and 4,682 um2 of macros in a
25,480 um2 core: 69.7% utilization.

The three worst endpoints start at ``scan_en`` (40% input budget into about
15,000 scan-enable pins, which have 84 ps of setup each and no buffer tree
yet). The worst register-to-register paths are the solver's reciprocal
product (``u_solver.recip_q`` to ``u_solver.y_low_q``, -22.5 ps) and the
output stage's vertical filter sums (-18.0 ps). Both are within the 35 ps
that the first placement may miss by, and repair after the clock tree has to
recover them with the 35 ps setup margin.

A trial global route of an earlier placement of the same floorplan overflowed
34 gcell edges, with M4 and M6 about 48% used. The hot spot lies east of the
output register files, where the output port logic sits.

Checks on this placement
------------------------

* ``make check-floorplan``: every floorplan target met. The same check on the
  bad case in tests/cases reports 18 failures.
* ``signoff run --early`` on the placed DEF: SIGNOFF PARTIAL, with lock,
  placement (taps), sdc (23 of 23), constrained (19 of 19) and exceptions
  (3 of 3) passing, 80,122 timed endpoints.

Not checked here: hold, clock tree, routing, and anything at the fast corner.
