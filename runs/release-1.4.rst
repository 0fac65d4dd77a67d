Release 1.4
===========

Release 1.4 delivers netlist revision C, revision B with its reset handling
mended, on the three grades of release 1.3: the base at 1.42 GHz (704.2 ps),
``eco148`` at 1.48 GHz (675.7 ps) and ``eco152`` at 1.52 GHz (657.9 ps).
Each grade's layout is release 1.3's, rebuilt from revision A's RTL with the
functional round, and the reset round laid on it (runs/reset-1.rst). The run
was made on commit d67a013; the commits that record it change documents only.

The run
-------

From a fresh clone of commit d67a013, with an empty build folder and an
empty home folder, we ran::

    make signoff SIGNOFF_ARGS=--release

It started at 11:20:02 UTC on 2026-12-26 and ended at 13:20:05 UTC with
exit 2, after 7,203 s (2 h 0 min). It ran without a break. The exit comes from
the one own check that failed (below); every other part passed. A sampler
read the machine's used memory every 20 seconds: the peak was 42.2 GB (42,166 MB), at 11:31:03 UTC, during the base's and
``eco152``'s sign-off runs, which go side by side. From
12:13 UTC a CI dry run of commit afc7418 ran beside it (2,293 s), so its
last hour is an upper bound.

Verdicts::

    SIGNOFF PASS bdof: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco152: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco148: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each report has the verdict PASS and the release bars set, and its record
check passed 18 of 18 items against runs/signoff.csv. The lock check has no lock folder to
compare with in a fresh clone and is not applicable there; in the working
checkout ``signoff run signoff/bdof.toml --only lock`` passed (2 of 2 items)
on the same commit. Antennas are not applicable because the kit has no
antenna rules; no view is listed for rebuilding, no macro is a hardened
block, and no project-specific fault is listed.

The first pass
--------------

A first pass of the same command, from a clone of commit 1b8dbd9 started at
09:17 UTC, ended after 6,522 s with exit 2 (run release-1.4a). It built the
same layouts (the DEF digests below), and every layout, timing, power and
drop figure of its reports equals the second pass's. It failed on two
things:

* The record check of every grade: sign-off counted 18 timing exceptions and
  46,767 excepted endpoints against the recorded 16 and 46,749, since
  revision C's shift-mode reset bounds add two exceptions. ``signoff run
  --record --only exceptions`` on each grade (run record-5) renewed those
  figures in runs/signoff.csv (commit d67a013).
* The bench of ``eco148``, whose runs go at 675.7 ps: reset_sweep asserted
  ``rst_n`` on a ``clk`` edge, and the ports check read the pin low before
  the readies had fallen ("core port active in reset ... 381 edges after its
  release"). The bench's guard that keeps asynchronous events off the clock
  edges never saw a ``csr_clk`` edge in Verilator and went on after four
  tries wherever it stood. Commit dea57da names both edges and fails the run
  when no clear time is found; the gatesim and mutant checks of ``eco148``
  had failed on the same run.

Its own checks and hand-off views were those of the second pass, with one
failure that the second pass repeats (below).

The layouts
-----------

``make check-revision-a`` found release 1.2's digests on revision A's three
layouts, and the functional rounds gave the digests of release 1.3. The
reset round's final DEFs:

==========  ====================================================================
grade       sha256 of the reset round's 6_final.def
==========  ====================================================================
base        62d6d6f62013b5ae8c161c8978b39ffcac1fc18526bf25952edf3d237af36621
eco148      2f956be1888cfd10427a54d92de0a5fa355beb92d678e3fb36ec33f4ad361dce
eco152      10c5d0023964f87f6a75b862ce7ff1efab5f2d472c5a05d2663ebd27ef424fb3
==========  ====================================================================

Figures
-------

================================  ======================  ======================  ======================
figure                            base                    eco148                  eco152
================================  ======================  ======================  ======================
core clock period                 704.2 ps                675.7 ps                657.9 ps
setup slack, SS / TT / FF         +12.3 / +125.3 /        +4.8 / +112.7 /         +3.8 / +102.1 /
                                  +161.3 ps               +146.8 ps               +138.4 ps
hold slack, SS / TT / FF          +21.4 / +13.7 /         +20.1 / +11.7 /         +12.7 / +8.3 /
                                  +4.8 ps                 +4.7 ps                 +3.0 ps
shift mode: setup SS, hold FF     +31.7 ps, +4.8 ps       +27.6 ps, +4.7 ps       +26.3 ps, +3.0 ps
power at the workload, SS         230.3 mW                237.7 mW                244.0 mW
static drop, VDD / VSS            1.92 / 1.80%            2.01 / 1.87%            2.06 / 1.92%
clock latency and skew, SS        250.0 ps, 19.7 ps       250.0 ps, 19.7 ps       250.4 ps, 26.2 ps
placed cells without fill         98,125                  98,125                  98,127
standard-cell area                14,280 um2              14,282 um2              14,292 um2
router and DRC violations         0, 0                    0, 0                    0, 0
timed endpoints, exceptions       80,494, 18              80,494, 18              80,494, 18
sign-off: added, resized, moved   433, 7, 2               433, 312, 34            435, 1,339, 337
================================  ======================  ======================  ======================

Revision C has 79,199 synthesized cells (revision B 78,312). Line coverage
99.2%, branch coverage 99.5%, mutants caught 96.7% (29 of 30), control mutants 90.0% (18 of 20).

Own checks
----------

``make own-checks`` ran every project check of the three grades with its bad
case. All passed but one:

* nine equivalence proofs EQUIVALENT: revision A's base, eco148 and eco152
  against revision A, the functional rounds against revision B and the reset
  rounds against revision C;
* the four-state reset check (303 of 303 cases) and the checks inside the
  block in all twelve runs, the reset probe among them (case A in reset_min,
  case B in regs, 12 skewed releases in reset_core with no handshake while the
  core was held); on revision B's RTL each of the probe's three tests failed
  with its own message;
* the layout checks of the reset round: footprint 0.45%, 0.76% and 1.82%, the
  clock tree with 60 new sinks and no other change, all 16 chains shifted, SLVT
  25.9%, 26.1% and 26.8%, and skew within 5% of the period;
* the hand-off views against their layouts, and their timing against
  sign-off within 1 ps in the base (14 of 14) and eco152 (14 of 14). In
  eco148 13 of 14 matched; at TT the views give +110.99 ps on the path from
  ``pt_in_valid`` into the pass-through's clock gate, where sign-off gives
  +112.67 ps. The hand-off SDC names one reference register of mean clock
  arrival for all three corners, while sign-off picks one at each corner, and
  at TT the two registers' arrivals differ by 1.7 ps. This check stays failed
  and is listed in the integration notes (Known limitations).

The shift-mode slack of ``scan_en`` was recorded for each grade
(``make scan-en-slack``), and the same script under the functional
constraints failed as it must.

Commit afc7418, after the run, sets the two shift-mode reset bounds only where
``u_rst_core_csr`` stands, so that the CI's early check of revision A's
placement passes. On revision C the constraints give the same two commands,
so this run's figures hold for it.
