Runs
====

One line for each run that decided something, failed ones too. Slack is at
the slow corner (SS, 0.63 V, 100 C) against 704.2 ps unless the record says
otherwise. A dash means that the run did not reach the stage that gives the
figure.

==============  ==========  ===============  ==========  ==========  =====  ========  =====  ===========
run             commit      stage reached    WNS (ps)    TNS (ps)    hold   overflow  DRC    area (um2)
==============  ==========  ===============  ==========  ==========  =====  ========  =====  ===========
synthesis-1     5ca9721     synthesis        -88 (est)   -           -      -         -      15,757
place-1         5ca9721     placement        -80.5       -468        -      -         -      17,755
signoff-1       3f0dd4c*    sign-off (FAIL)  +12.7       0           -62.7  -         0      14,048
ir-1 a          6ba1446*    GDS, drop 6.7%   +6.7 (GR)   0 (GR)      +10.0  21        0      -
ir-1 d          6ba1446     GDS, drop 1.9%   -4.2 (GR)   -93 (GR)    +9.3   32        0      -
place-2         6ba1446     placement        -0.7        -0.7        -      -         -      17,759
signoff-2       6ba1446     sign-off (PASS)  +15.0       0           +8.2   -         0      14,224
eco148-0        6ba1446     slack at 675.7   -4.9        -37.4       +8.2   -         -      -
eco148-1        785759a     slack, routing   +2.2        0           +4.9   -         0      -
release-1.0     c1dca6a     base (PASS)      +15.0       0           +8.2   -         0      14,224
release-1.0     c1dca6a     eco148 (PASS)    +2.2        0           +4.9   -         0      14,226
eco152-0        cdcab20     slack at 657.9   -15.6       -1,215      +4.9   -         -      -
eco152-1        cdcab20     slack, routing   -11.2       -270.4      +3.0   -         0      -
eco152-2        cdcab20     slack, routing   -3.5        -62.3       +3.0   -         0      -
eco152-3        cdcab20     slack, routing   -2.6        -67.4       +3.0   -         0      -
eco152-4        cdcab20     slack, routing   -3.5        -60.8       +3.0   -         0      -
grade-662       cdcab20     slack at 662.3   -0.009      -0.009      +3.0   -         -      -
grade-667       cdcab20     slack at 666.7   +2.6        0           +3.0   -         -      -
signoff-3       3807d7b     eco152 (PASS)    +2.6        0           +3.0   -         0      14,235
release-1.1     164f960     base (PASS)      +15.0       0           +8.2   -         0      14,224
release-1.1     4cff5c4     eco148 (PASS)    +2.2        0           +4.9   -         0      14,226
release-1.1     4cff5c4     eco152 (PASS)    +2.6        0           +3.0   -         0      14,235
release-1.1     164f960     eco152 at 657.9  -2.6        -67.4       +3.0   -         -      -
constraints-1   58fb2b1     base, slack      +22.8       0           +8.2   -         -      -
constraints-1   58fb2b1     eco148, slack    +2.2        0           +4.9   -         -      -
eco152-t0       58fb2b1     round 3, 657.9   -1.2        -1.2        +3.0   -         -      -
eco152-r6       e1f7afe     round 6, 657.9   +0.02       0           +3.0   -         0      -
record-3        7c5d357     base (FAIL)      +22.8       0           +8.2   -         -      -
record-3        7c5d357     eco148 (FAIL)    +2.2        0           +4.9   -         -      -
record-3        7c5d357     eco152 (FAIL)    +0.02       0           +3.0   -         0      14,235
eco152-ir       7c5d357     eco152 IR 2.06%  -           -           -      -         -      -
eco152-rest     7c5d357     eco152, 12 PASS  -           -           -      -         0      -
record-4        1726b92     base, 6 PASS     +22.8       0           +8.2   -         -      -
record-4        1726b92     eco148, 6 PASS   +2.2        0           +4.9   -         -      -
record-4        1726b92     eco152, 6 PASS   +0.02       0           +3.0   -         -      -
release-1.2     a2ec13d     base (PASS)      +22.8       0           +8.2   -         0      14,224
release-1.2     a2ec13d     eco148 (PASS)    +2.2        0           +4.9   -         0      14,226
release-1.2     a2ec13d     eco152 (PASS)    +0.02       0           +3.0   -         0      14,235
fn-base-1       7ca978f     rev. B round 1   -157.9      -3,410      +5.1   -         0      -
fn-base-2       59d1c6d     rev. B round 2   -18.8       -122.5      +4.7   -         0      -
fn-eco148-1     7ca978f     rev. B round 1   -187.2      -4,296      +4.6   -         0      -
fn-eco148-2     59d1c6d     rev. B round 2   -14.2       -72.7       -      -         0      -
fn-eco152-1     7ca978f     rev. B round 1   -203.9      -4,792      +3.0   -         0      -
fn-eco152-2     59d1c6d     rev. B round 2   -28.7       -167.1      +3.0   -         0      -
signoff-4       59d1c6d     base (PASS)      +12.2       0           +4.8   -         0      14,279
signoff-4       59d1c6d     eco148 (PASS)    +4.8        0           +4.7   -         0      14,281
signoff-4       59d1c6d     eco152 (PASS)    +4.3        0           +3.0   -         0      14,291
signoff-4r      d08974f     base, release    +12.2       0           +4.8   -         0      14,279
signoff-4r      d08974f     eco148, release  +4.8        0           +4.7   -         0      14,281
signoff-4r      d08974f     eco152, release  +4.3        0           +3.0   -         0      14,291
release-1.3a    0e54744     base (FAIL)      +12.2       0           +4.8   -         0      14,279
release-1.3a    0e54744     eco152 (FAIL)    +4.3        0           +3.0   -         0      14,291
release-1.3     286fd45     base (PASS)      +12.2       0           +4.8   -         0      14,279
release-1.3     286fd45     eco148 (PASS)    +4.8        0           +4.7   -         0      14,281
release-1.3     286fd45     eco152 (PASS)    +4.3        0           +3.0   -         0      14,291
reset-1a        -           base (FAIL)      -4,006.4    -7,559      +4.8   -         -      -
reset-1b        -           base, slack      +12.3       0           +4.8   -         -      -
reset-2         5d9ec3c     eco148, slack    +4.8        0           +4.7   -         0      -
reset-2         5d9ec3c     eco152, slack    +3.8        0           +3.0   -         0      -
release-1.4a    1b8dbd9     base (FAIL)      +12.3       0           +4.8   -         0      14,280
release-1.4a    1b8dbd9     eco148 (FAIL)    +4.8        0           +4.7   -         0      14,282
release-1.4a    1b8dbd9     eco152 (FAIL)    +3.8        0           +3.0   -         0      14,292
release-1.4     d67a013     base (PASS)      +12.3       0           +4.8   -         0      14,280
release-1.4     d67a013     eco148 (PASS)    +4.8        0           +4.7   -         0      14,282
release-1.4     d67a013     eco152 (PASS)    +3.8        0           +3.0   -         0      14,292
release-1.5     38273c5     base (PASS)      +12.3       0           +4.8   -         0      14,280
release-1.5     38273c5     eco148 (PASS)    +4.8        0           +4.7   -         0      14,282
release-1.5     38273c5     eco152 (PASS)    +3.8        0           +3.0   -         0      14,292
==============  ==========  ===============  ==========  ==========  =====  ========  =====  ===========

Testbench runs:

============  ==========  ======================================================
run           commit      result
============  ==========  ======================================================
bench-1       dc904a2     5 of 11 runs fail, corrected samples overflow at 1023
bench-1       90ef7c8     11 of 11 pass, block_cycles 64, lanes 4; coverage and
                          mutants pass with six survivors
============  ==========  ======================================================

Records:

* synthesis-1.rst: the first synthesis at full size, cell count and LANES.
* place-1.rst: floorplan, placement, the floorplan check and the early
  sign-off checks.
* bench-1.rst: the first testbench runs, the overflow they found, coverage
  and mutants.
* route-1.rst: scan stitching, clock tree and routing to GDS.
* signoff-1.rst: the first whole sign-off run and the fixes it called for.
* ir-1.rst: the power grid against static IR drop.
* signoff-2.rst: the sign-off of the base revision.
* checks-1.rst: the project's own layout checks.
* eco148-0.rst: the routed base timed at 675.7 ps, before any ECO round.
* eco148-1.rst: the first ECO round and the sign-off of eco148.
* constraints-1.rst: functional timing with ``scan_en`` held low and shift
  mode timing it; the checks of the split constraints, the shift-mode slack
  of ``scan_en`` (scan-en-1) and the hand-off views again (handoff-2).
* eco152-6.rst: eco152 at 657.9 ps under those constraints: round 3 again
  (eco152-t0), round 6 (eco152-r6) and round 7, not laid.
* handoff-1.rst: the hand-off views of the base and their check.
* release-1.0.rst: the release run of both revisions from a clean checkout.
* eco152-0.rst: eco148's layout timed at 657.9 ps, with the classes of its
  failing paths and the plan of rounds.
* eco152-1.rst to eco152-4.rst: the eco152 rounds, each with sign-off's
  slack; rounds 1 to 3 are kept, round 4 is not.
* release-1.1.rst: the release run of the three revisions from a clean
  checkout.
* release-1.2.rst: the release run of the three revisions on the corrected
  constraints, eco152 at 657.9 ps, from one clean checkout in one run.
* functional-1.rst: revision B's counter laid on the three grades as a
  functional ECO, its two repair rounds, the slack of each round
  (fn-*grade*-*round*) and the sign-off of each grade (signoff-4); revision
  A's layouts rebuilt bit for bit before it, also from an exported tree.
* handoff-3.rst: the hand-off parasitics extracted as sign-off extracts
  them, the views' timing against sign-off on release 1.2's layouts
  (handoff-3) and on revision B's (handoff-4).
* release-1.3.rst: the release run of revision B on the three grades from
  a clean clone in one run, and the attempt before it (release-1.3a), whose
  netlist checks failed because ``make signoff`` did not synthesize revision
  B; it was stopped during eco148's sign-off.
* reset-1.rst: revision C's reset changes laid on the three grades as the
  reset round; its first form (reset-1a, with the shift-mode bounds reset-1b),
  whose crossings check failed on the port reset copy, and the checks of the
  form laid (reset-2).
* release-1.4.rst: the release run of revision C on the three grades from a
  clean clone in one run, the first pass before it (release-1.4a), whose
  record check failed on the new exception count and whose eco148 bench hit a
  guard that did not work in Verilator, and the record of the new figures
  (record-5).
* handoff-5.rst: the hand-off SDC views written for each mode and corner,
  first by the router (handoff-5a), whose reference registers on ``clk``
  were not sign-off's, then in OpenROAD (handoff-5), whose views give
  sign-off's timing on every grade.
* release-1.5.rst: the release run of the same layouts with the SDC views
  of each mode and corner, from a clean clone in one run.

place-2 is the placement of the signed-off layout: register-to-register WNS
-0.7 ps at 704.2 ps and -28.3 ps at 675.7 ps, before the clock tree and its
repair. eco148 rows are against 675.7 ps. eco152 rows are against its
target of 657.9 ps, except the grade runs (their period is in the stage
column) and the revision's sign-off in release-1.1 (666.7 ps). The grade runs
are ``signoff run --only slack`` on the round-3 layout at 1.51 and 1.50 GHz;
grade-662 misses on one endpoint. signoff-3 is the first whole sign-off of eco152 at 666.7 ps,
which wrote its row of runs/signoff.csv (release-1.1.rst). From constraints-1 on, functional
mode holds ``scan_en`` low (constraints-1.rst); eco152-t0 is round 3 at
657.9 ps under those constraints and eco152-r6 its round 6. record-3 and
record-4 are the ``signoff run --record`` runs of the three revisions on the
new constraints, with the checks that give the recorded figures, which wrote
their rows of runs/signoff.csv; record-3 failed the exceptions check on the
first form of the shift-mode bounds (constraints-1.rst), and record-4 made
the constraint checks again on the second. eco152-ir and eco152-rest are the
remaining sign-off checks of eco152 at 657.9 ps, run by groups. GR marks figures at global route. A star marks a run whose flow settings
differed from that commit: signoff-1 ran the RTL of 3f0dd4c through the flow
as it stood before 6ba1446, and ir-1 a ran 6ba1446 with the earlier grid. Area from signoff-1 on is the
standard-cell area that sign-off reports, without macros.

The fn-*grade*-*round* rows are ``signoff run --only slack`` on each
functional round at the grade's period, stopped once the functional mode's
reports were written (a dash marks a hold figure not yet written). Round 3
of each grade is the layout that signoff-4 signed off, with ``--record``
(runs/signoff.csv). signoff-4r passed the same build again with the
release bars, from the working tree rather than a clean clone.

The reset-1 rows are sign-off's checks on the base in the working tree before
commit 69d800e, with the first form of revision C: reset-1a failed slack in
shift mode (its figures) and crossings, and reset-1b passed slack with the
shift-mode bounds (functional figures). reset-2 is the form laid, with
``--only slack,frozen,routing``.

Revision A's RTL was frozen at commit 3f0dd4c, and revision B's is frozen at
commit a188d81. The outline joins the limits as a die
of 251.2 x 116.3 um and a core of 247.1 x 112.0 um, filled to 61.9% at the
floorplan.

The synthesis slack is the synthesis tool's own estimate of the layout. The
placement area is cells and macros. The placement WNS sits on the scan enable
fanout, which has no buffer tree before the clock tree step; the
register-to-register WNS is -22.5 ps (place-1.rst).
