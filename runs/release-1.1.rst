Release 1.1
===========

Release 1.1 signs off three revisions: the base at 1.42 GHz, ``eco148`` at
1.48 GHz, and ``eco152``, made by three more ECO rounds on ``eco148``'s
layout, at its grade of 1.50 GHz. Its release commit is 4cff5c4. The base's
release sign-off ran on commit 164f960, which differs from it only in the
order in which ``make signoff`` starts its runs.

The run
-------

From a fresh clone of commit 164f960, with an empty build folder and an
empty home folder, we ran::

    make signoff SIGNOFF_ARGS=--release

It started at 14:44 UTC on 2026-12-24 and ended after 102 minutes with
exit 2. At that commit ``make signoff`` built
the three layouts one after the other (8 minutes) and then ran the sign-off
runs of the three revisions, eco152's slack check at its target and the
lane of own checks and hand-off views side by side. About 50 minutes in,
the sign-off runs of ``eco148`` and ``eco152`` were killed (make:
``signoff-eco148 ... Killed``, ``signoff-eco152 ... Killed``), with the
machine's 47 GB nearly used up by four sign-off runs, the own checks and a CI
dry run beside them; we take memory to be the cause. The
base's run, the target's slack check and the lane of own checks and views
finished. Commit 4cff5c4 makes ``make signoff`` run the sign-off runs one at
a time again, as release 1.0 did; it changes nothing else.

The two killed runs were made again from a second fresh clone, of commit
4cff5c4, with an empty build folder and home folder::

    make -k eco152 signoff-eco148 signoff-eco152 SIGNOFF_ARGS=--release

The ``eco148`` run started at 16:12 UTC in that clone. To save an hour, the
``eco152`` run started at 16:22 UTC in a third fresh clone of the same
commit (``make -k eco152 signoff-eco152 SIGNOFF_ARGS=--release``), so the two
ran side by side with the base's last minutes, under a watch that would have
stopped the third clone's run had the free memory fallen under 3 GB. It never
fell under 15 GB. Once ``eco148``'s verdict was printed (17:29 UTC), the
second clone's make was stopped before it began its own ``eco152`` run;
``eco148``'s report (report.json) was complete, with the verdict PASS and the
release bars set. The third clone's run ended at 17:36 UTC
after 74 minutes with exit 0.

Verdicts::

    SIGNOFF PASS bdof: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco148: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco152_1500mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

All three layouts came out bit for bit as before in all three clones: the
``6_final.def`` of the base has the digest d5525219..., as in signoff-2 and
release 1.0, ``eco148``'s b4082b5e..., as in release 1.0, and ``eco152``'s
e4bd1ef7..., as in the working build whose whole sign-off (run signoff-3,
commit 3807d7b) wrote its row of runs/signoff.csv. Each record check passed
against runs/signoff.csv.

The lock check has no lock folder to compare with in a fresh clone and is
not applicable there; in the working checkout ``signoff run --only lock``
passed. Antennas are not applicable because the kit has no antenna rules. No
view is listed for rebuilding, no macro is a hardened block, and no
project-specific fault is listed. The base freezes nothing.

eco152 at its target
--------------------

``signoff run signoff/bdof_eco152_target.toml --only slack`` at 657.9 ps
ended as in the round records::

    SIGNOFF PARTIAL bdof_eco152_target (not signed off): 0 passed; open: slack

Its setup miss at SS (-2.6 ps on 46 endpoints, ``scan_en`` into the register
bridge and the correlation array's clock gate, and one register path) is the
row of tb/pending for ``bdof_eco152_target``. It is the one open item of the
release.

Figures
-------

=======================================  ===================  ===================  ===================
figure                                   base                 eco148               eco152
=======================================  ===================  ===================  ===================
core clock period                        704.2 ps             675.7 ps             666.7 ps
setup slack, SS                          +15.0 ps             +2.2 ps              +2.6 ps
setup slack, TT and FF                   +120 ps, +161 ps     +107 ps, +147 ps     +103 ps, +143 ps
hold slack, SS and FF                    +21.4 ps, +8.2 ps    +16.4 ps, +4.9 ps    +12.7 ps, +3.0 ps
power at the workload, SS                230.3 mW             237.6 mW             241.5 mW
static drop, VDD and VSS                 1.93%, 1.79%         2.01%, 1.89%         2.03%, 1.92%
clock latency and skew, SS               249.8 ps, 16.7 ps    249.8 ps, 16.7 ps    250.2 ps, 26.2 ps
clock-pin slew, TT                       37.5 ps              37.5 ps              50.5 ps
placed cells without fill                97,692               97,692               97,692
standard-cell area                       14,224 um2           14,226 um2           14,235 um2
wire length                              595.2 mm             595.4 mm             595.8 mm
router and DRC violations                0, 0                 0, 0                 0, 0
cells changed from the base                                   133                  1,193 (335 moved), 0 added
=======================================  ===================  ===================  ===================

The base's figures equal those of signoff-2 and release 1.0. eco148's and
eco152's are those of their runs in release 1.1 (eco152's equal its first
whole run, signoff-3).

Own checks
----------

Every own check passed on all three layouts in the first clone, and every
bad case failed with its expected line:

* The equivalence check of each final netlist against the RTL: EQUIVALENT
  (exit 0), three times.
* Four-state reset check: 600 checks passed.
* Checks inside the block, over the 11 runs with subblocks: the motion
  latency from a subblock's last row in the correlation array's gradient
  stage to its motion store at most 13 cycles, the solver's own count from
  its sums at most 9 cycles (bound 18 for both), and all 14 clock gates
  closed in idle stretches. The stuck solver gate, a solver bound of 8
  cycles and an end-to-end bound of 12 cycles all failed as expected.
* Scan shift through all 16 chains, SLVT share (25.8%, 25.9% and 26.6%),
  starting utilization (61.9%) on each layout. Register skew at SS and FF:
  21.7 and 14.9 ps on the base and eco148, 31.5 and 19.5 ps on eco152, which
  that check times at its target of 657.9 ps (limit 5% of the period,
  32.9 ps). Clock-pin slew is not applicable to the own check, since no
  constraint limits it; sign-off's clock check measures it (table above).
* eco148 and eco152 against the base: footprint 0.14% and 1.22% (limit 3%),
  clock trees unchanged but for buffer sizes (none resized in eco148, 12 leaf
  buffers in eco152), macros and supply wiring unchanged (digest
  fb2274befdd35fe1 in both).
* Hand-off views against their layouts: 27 passed on each revision, the
  largest difference 0.56 ps against a tolerance of 2 ps; the bad cases
  failed with 2 and 3 failures.

Hand-off views
--------------

``make handoff`` wrote the three revisions' views under build/handoff/. They
are not committed. eco152's views and their digests:

==================  ============  =================
view                size          sha256
==================  ============  =================
bdof.gds            113.0 MB      082b2df2ef09...
bdof.lef            286 kB        111fe64e6494...
bdof.v              12.2 MB       3ce64ab7ab3a...
bdof_physical.v     19.6 MB       8adb5f76e973...
bdof_ss.lib         4.7 MB        1eeecb5e6f4f...
bdof_tt.lib         4.8 MB        051cc222de87...
bdof_ff.lib         4.6 MB        fd7dddce8631...
bdof_ss.spef        103.6 MB      e835db9f3da1...
bdof_func.sdc       853 kB        efca9fe527f5...
bdof_shift.sdc      855 kB        65142cb629a4...
==================  ============  =================

The LEF abstract is the same in all three revisions. The base's and
eco148's netlists, Liberty, SPEF and SDC views have the digests of
release 1.0.

Not checked
-----------

What the sign-off notes left open stands as in signoff-2: the register
files' views are typical only, so their paths and power are estimates; the
DRC deck ran on a sample of the die's windows; 2,343 of 49,273 RTL compare
points rest on random cycles. Without a board driver, the hand-off views of
eco152 miss hold at ``pt_in_data`` by up to 4.2 ps (doc/integration.rst).
CI (``make ci``) runs neither whole sign-off nor the hand-off views. Two dry
runs of it from clean clones (commits 3807d7b and ff32dba) passed all 25
steps in 57 and 62 minutes, each beside whole sign-off runs.
