Release 1.5
===========

Release 1.5 delivers the layouts and netlist revision C of release 1.4 on
the same three grades, with hand-off SDC views written for each mode and
corner (runs/handoff-5.rst). No layout changed. The run was made on commit
38273c5; the commits that record it change documents only.

The run
-------

From a fresh clone of commit 38273c5, with an empty build folder and an
empty home folder, we ran::

    make signoff SIGNOFF_ARGS=--release

It started at 14:59:33 UTC on 2026-12-26 and ended at 17:26:08 UTC with
exit 0, after 8,795 s (2 h 27 min). It ran without a break, and nothing else
ran on the machine beside it. A sampler read the machine's used memory every
20 seconds: the peak was 43.3 GB (43,335 MB), at 15:10:33 UTC, during the
base's and ``eco152``'s sign-off runs, which go side by side.

The run took 26 minutes longer than release 1.4's. Its 18 SDC sessions ran
one after another, about 69 s each (21 minutes in all, between 16:50 and
17:20 UTC together with the view-slack sessions), where release 1.4 wrote six
SDC files. The sign-off checks that wait for the shift-mode audit ended 164
to 225 s later in each grade's run than in release 1.4.

Verdicts::

    SIGNOFF PASS bdof: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco152: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco148: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each report has the verdict PASS and the release bars set, and its record
check passed 18 of 18 items against runs/signoff.csv. The lock check has no
lock folder to compare with in a fresh clone and is not applicable there; in
the working checkout ``signoff run signoff/bdof.toml --only lock`` passed
(2 of 2 items) on the same commit. Antennas are not applicable because the
kit has no antenna rules; no view is listed for rebuilding, no macro is a
hardened block, and no project-specific fault is listed.

The layouts
-----------

``make check-revision-a`` found release 1.2's digests on revision A's three
layouts. The reset round's final DEFs have release 1.4's digests:

==========  ====================================================================
grade       sha256 of the reset round's 6_final.def
==========  ====================================================================
base        62d6d6f62013b5ae8c161c8978b39ffcac1fc18526bf25952edf3d237af36621
eco148      2f956be1888cfd10427a54d92de0a5fa355beb92d678e3fb36ec33f4ad361dce
eco152      10c5d0023964f87f6a75b862ce7ff1efab5f2d472c5a05d2663ebd27ef424fb3
==========  ====================================================================

Figures
-------

Of the 100 figures in each grade's sign-off report, 99 equal release 1.4's;
the one that differs is the time the RTL simulation took. The table of
runs/release-1.4.rst (Figures) therefore holds for this run:

================================  ======================  ======================  ======================
figure                            base                    eco148                  eco152
================================  ======================  ======================  ======================
setup slack, SS / TT / FF         +12.3 / +125.3 /        +4.8 / +112.7 /         +3.8 / +102.1 /
                                  +161.3 ps               +146.8 ps               +138.4 ps
hold slack, SS / TT / FF          +21.4 / +13.7 /         +20.1 / +11.7 /         +12.7 / +8.3 /
                                  +4.8 ps                 +4.7 ps                 +3.0 ps
shift mode: setup SS, hold FF     +31.7 ps, +4.8 ps       +27.6 ps, +4.7 ps       +26.3 ps, +3.0 ps
power at the workload, SS         230.3 mW                237.7 mW                244.0 mW
static drop, VDD / VSS            1.92 / 1.80%            2.01 / 1.87%            2.06 / 1.92%
timed endpoints, exceptions       80,494, 18              80,494, 18              80,494, 18
================================  ======================  ======================  ======================

Revision C has 79,199 synthesized cells. Mutants caught 96.7% (29 of 30),
control mutants 90.0% (18 of 20).

Own checks
----------

``make own-checks`` ran every project check of the three grades with its bad
case, and all passed. Apart from the hand-off views' timing below, their
PASS and FAIL lines are those of release 1.4 line for line.

The hand-off views, written from these layouts, have the digests of run
handoff-5 for every file but the GDS, whose date records differ. Their
checks:

* against their layouts (``check-views``): 27 of 27 on each grade, and both
  bad views failed;
* against sign-off (``handoff-correlate-all``): 14 of 14 on each grade. All
  36 worst setup and hold figures equal sign-off's to 0.001 ps, among them
  ``eco148``'s functional setup at TT, +112.674 ps in both, which release 1.4
  read at +110.994 ps in its views. The moved figure, the missing figure and
  the garbled line each failed the comparison as required.

The shift-mode slack of ``scan_en`` was recorded for each grade
(``make scan-en-slack``), and the same script under the functional
constraints failed as it must.
