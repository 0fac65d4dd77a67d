Release 1.2
===========

Release 1.2 signs off three revisions: the base at 1.42 GHz, ``eco148`` at
1.48 GHz and ``eco152`` at 1.52 GHz (657.9 ps), under the corrected
constraints: functional mode holds ``scan_en`` low, and shift mode times it
against both clocks (runs/constraints-1.rst). ``eco152`` is round 6 laid on
round 3 (runs/eco152-6.rst). The run was made on commit a2ec13d; the commit
that records it changes documents only.

The run
-------

From a fresh clone of commit a2ec13d, with an empty build folder and an empty
home folder, and nothing else running on the machine (15 cores, 47 GB), we
ran::

    make signoff SIGNOFF_ARGS=--release

It started at 02:27 UTC on 2026-12-25 and ended at 06:43 UTC with exit 0,
after 15,377 s (4 h 16 min). It ran without a break. A sampler read the
machine's used memory every 30 seconds: the peak was 22.3 GB (22,840 MB), at
05:20 UTC, eight minutes into ``eco152``'s sign-off run. The largest single
process reached 10.2 GB (resident). ``make signoff`` built the three layouts
one after the other, from synthesis to GDS for the base and the ECO rounds
for ``eco148`` and ``eco152``, then ran the three sign-off runs one at a
time, the shift-mode slack record of ``scan_en``, the own checks and the
hand-off views. The times below are read from the files each step wrote.

=========================  ========  =======
step                       started   minutes
=========================  ========  =======
builds, three revisions    02:27     8
sign-off, base             02:35     76
sign-off, eco148           03:51     82
sign-off, eco152           05:13     79
``scan_en`` slack          06:32     2
own checks and views       06:34     9
=========================  ========  =======

Most of each sign-off run is shift mode's single-threaded timing audit at
SS: the base's exceptions, constrained, clocks and sdc checks ended 4,528 to
4,532 s into its run of 76 minutes.

Verdicts::

    SIGNOFF PASS bdof: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco148: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco152: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each report (report.json) has the verdict PASS and the release bars set.

The three layouts came out bit for bit as the ones signed off and recorded
before: the ``6_final.def`` of the base has the digest d5525219..., as in
releases 1.0 and 1.1, ``eco148``'s b4082b5e..., as in releases 1.0 and 1.1,
and ``eco152``'s 1530304d..., as in the working build of round 6 whose runs
(eco152-r6, record-3, record-4, eco152-ir, eco152-rest) gave its figures
before. Each record check passed against runs/signoff.csv (18 items on the
base).

The lock check has no lock folder to compare with in a fresh clone and is
not applicable there; in the working checkout ``signoff run --only lock``
passed. Antennas are not applicable because the kit has no antenna rules. No
view is listed for rebuilding, no macro is a hardened block, and no
project-specific fault is listed. The base freezes nothing. The sdc check
notes on each revision that the design's flow constraints name
``constraints/bdof_impl.sdc``, which no sign-off mode lists: that is the
implementation file that synthesis and the flow read, and sign-off judges
the functional and shift files.

Figures
-------

=======================================  ===================  ===================  ===================
figure                                   base                 eco148               eco152
=======================================  ===================  ===================  ===================
core clock period                        704.2 ps             675.7 ps             657.9 ps
setup slack, SS                          +22.8 ps             +2.2 ps              +0.02 ps
setup slack, TT and FF                   +125 ps, +161 ps     +111 ps, +147 ps     +102 ps, +139 ps
hold slack, SS and FF                    +21.4 ps, +8.2 ps    +16.4 ps, +4.9 ps    +12.7 ps, +3.0 ps
shift mode: setup SS, hold FF            +132.0 ps, +8.2 ps   +103.1 ps, +4.9 ps   +85.1 ps, +3.0 ps
power at the workload, SS                230.3 mW             237.6 mW             243.9 mW
static drop, VDD and VSS                 1.93%, 1.79%         2.01%, 1.89%         2.06%, 1.94%
clock latency and skew, SS               249.8 ps, 16.7 ps    249.8 ps, 16.7 ps    250.2 ps, 26.2 ps
clock-pin slew, TT                       37.5 ps              37.5 ps              50.5 ps
placed cells without fill                97,692               97,692               97,692
standard-cell area                       14,224 um2           14,226 um2           14,235 um2
wire length                              595.2 mm             595.4 mm             595.8 mm
router and DRC violations                0, 0                 0, 0                 0, 0
timed endpoints, exceptions              80,195, 16           80,195, 16           80,195, 16
=======================================  ===================  ===================  ===================

The setup and hold slack equal those of runs record-4 (all three) and
eco152-r6; power and drop equal release 1.1's for the base and ``eco148``
and runs record-3 and eco152-ir for ``eco152``. Line coverage 99.2%, branch
coverage 99.5%, mutants killed 96.7% (control mutants 95.0%) on each
revision, the same RTL; the two survivors are the correlation array's window
register and the solver's clock-gate enable, as before.

Own checks
----------

Every own check passed on all three layouts, and every bad case failed with
its expected line:

* The equivalence check of each final netlist against the RTL: EQUIVALENT
  (exit 0), three times.
* Four-state reset check: 600 checks passed.
* Checks inside the block, over the 11 runs with subblocks: the motion
  latency from a subblock's last row in the correlation array's gradient
  stage to its motion store at most 13 cycles, the solver's own count from
  its sums at most 9 cycles (bound 18 for both), and all 14 clock gates
  closed in idle stretches. The stuck solver gate, a solver bound of 8
  cycles and an end-to-end bound of 12 cycles all failed as expected.
* Scan shift through all 16 chains on each layout; SLVT share 25.8%, 25.9%
  and 26.6%; starting utilization 61.9%. Register skew at SS and FF: 21.7
  and 14.9 ps on the base and ``eco148``, 31.5 and 19.5 ps on ``eco152``
  (limit 5% of the period, 32.9 ps at 657.9 ps).
* ``eco148`` and ``eco152`` against the base: footprint 0.14% and 1.23%
  (limit 3%), clock trees unchanged but for buffer sizes, macros and supply
  wiring unchanged.
* Hand-off views against their layouts: 27 passed on each revision, the
  largest difference 0.56 ps against a tolerance of 2 ps; the bad cases
  failed with 2 and 3 failures.

``scan_en`` in shift mode
-------------------------

``make scan-en-slack`` timed the paths from ``scan_en`` in shift mode with
the parasitics of this run's sign-off runs and gave the figures of run
scan-en-1 to the tenth of a picosecond (the README's table): worst setup
+5,321.0 ps (base), +5,321.3 ps (``eco148``) and +5,323.9 ps (``eco152``) at
SS, into the correlation array's clock gate; worst hold +9.2, +9.4 and
+9.6 ps at FF, into the register bridge's scan flop ``acc_wdata[25]``. The
same script under the functional constraints found no path from
``scan_en`` and failed as expected.

Hand-off views
--------------

``make handoff`` wrote the three revisions' views under build/handoff/. They
are not committed. Every view but the GDS has the digest of run handoff-2
(runs/constraints-1.rst) on each revision. The GDS files have the same size
as there and differ in 2,352 bytes (``eco152``), all inside the library and
structure header records, which carry the date of writing. ``eco152``'s
views:

==================  ============  =================
view                size          sha256
==================  ============  =================
bdof.gds            113.0 MB      6610bb8e257a...
bdof.lef            286 kB        111fe64e6494...
bdof.v              12.2 MB       bb6b41e4b1d3...
bdof_physical.v     19.6 MB       0cc9f9bb03cd...
bdof_ss.lib         4.7 MB        92b4be973ae2...
bdof_tt.lib         4.8 MB        55c616138937...
bdof_ff.lib         4.6 MB        0d49f9023f98...
bdof_ss.spef        103.6 MB      e8cef71e7d82...
bdof_func.sdc       853 kB        eb4b1796bd81...
bdof_shift.sdc      1.9 MB        3d0f752a5384...
==================  ============  =================

Each timing view is written in a session with that corner's libraries alone,
from the functional constraints without the board driver. The view
sessions, on the router's extraction, read the worst setup at SS as
+15.4 ps in the base, and as -4.7 ps (``eco148``) and -9.5 ps (``eco152``)
on register paths in the correlation array, where sign-off's extraction
passes them, and
the worst hold at ``pt_in_data`` as -2.8, -2.8 and -4.2 ps at SS, without a
board driver (doc/integration.rst).

Not checked
-----------

The register files' views are typical only, so their paths and power are
estimates; the DRC deck ran on a sample of the die's windows; 2,343 of
49,273 RTL compare points rest on 20,000 random cycles. CI (``make ci``)
runs neither whole sign-off nor the hand-off views.
