Release 1.3
===========

Release 1.3 delivers netlist revision B, the RTL with the REINTERP counter,
on the three grades of release 1.2: the base at 1.42 GHz (704.2 ps),
``eco148`` at 1.48 GHz (675.7 ps) and ``eco152`` at 1.52 GHz (657.9 ps).
Each grade's layout is release 1.2's, rebuilt from revision A's RTL, with
the functional round laid on it (runs/functional-1.rst). The run was made on
commit 286fd45; the commit that records it changes documents only.

The run
-------

From a fresh clone of commit 286fd45, with an empty build folder and an
empty home folder, and nothing else running on the machine (15 cores,
47 GB), we ran::

    make signoff SIGNOFF_ARGS=--release

It started at 17:20:55 UTC on 2026-12-25 and ended at 19:11:03 UTC with
exit 0, after 6,608 s (1 h 50 min). It ran without a break. A sampler read
the machine's used memory every 20 seconds: the peak was 38.4 GB
(38,378 MB), at 17:30:55 UTC, four minutes into the base's and ``eco152``'s
sign-off runs, which go side by side. The largest single process reached
11.1 GB (resident). The times below are read from the files each step
wrote.

==============================================  ========  =======
step                                            started   minutes
==============================================  ========  =======
revision A's three layouts, their DEF digests   17:20     4
functional rounds and revision B's synthesis    17:24     3
sign-off, base and ``eco152`` side by side      17:27     44
sign-off, ``eco148``                            18:11     36
``scan_en`` slack, own checks and views         18:47     24
==============================================  ========  =======

Verdicts::

    SIGNOFF PASS bdof: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco148: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco152: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each report has the verdict PASS and the release bars set, and its record
check passed 18 of 18 items against runs/signoff.csv. The lock check has no
lock folder to compare with in a fresh clone and is not applicable there; in
the working checkout ``signoff run signoff/bdof.toml --only lock`` passed
(2 of 2 items) on the same commit. Antennas are not applicable because the
kit has no antenna rules; no view is listed for rebuilding, no macro is a
hardened block, and no project-specific fault is listed. The sdc check notes
on each grade that the flow constraints name ``constraints/bdof_impl.sdc``,
which no sign-off mode lists: that is the implementation file that synthesis
and the flow read.

An earlier attempt, from a clone of commit 0e54744 at 16:04 UTC, failed:
sign-off's gatesim, size, equiv and record checks could not read revision
B's synthesized netlist, because ``make signoff`` did not build it (the
working build had it from an earlier target). The base and ``eco152`` ended
with SIGNOFF FAIL (25 passed), and the attempt was stopped during
``eco148``'s sign-off. Commit 286fd45 makes every sign-off run depend on
that synthesis; nothing else changed in the design or its flow.

The revision A layouts
----------------------

``make check-revision-a`` compared the three layouts rebuilt from revision
A's RTL with release 1.2's digests (eco/revision_a_layouts.sha256): the base
d5525219..., ``eco148`` b4082b5e... and ``eco152`` 1530304d..., each OK. The
equivalence of each against revision A's RTL ended EQUIVALENT (exit 0).

The functional round
--------------------

The committed change lists of round 1 were written again from each layout
and compared equal, and the three rounds of each grade were laid. The final
DEF of each grade has the digest of the working build that run signoff-4
signed off:

==========  ====================================================================
grade       sha256 of the functional round's 6_final.def
==========  ====================================================================
base        c093b3e978ac8e4865e147aa2c88c3829458123a0efdd9d41c60814ef0409fd9
eco148      702e7aa3ada0d2aab8cd622a70b567f317a8e4da14dc1a3d60b02231b54d2509
eco152      d560f31f1250d58d2d7f12309ebbbe065f84d4e7fa65cbaec667c561aa1ca515
==========  ====================================================================

Every figure in the three reports equals signoff-4's, apart from the
testbench's wall time.

Figures
-------

================================  ======================  ======================  ======================
figure                            base                    eco148                  eco152
================================  ======================  ======================  ======================
core clock period                 704.2 ps                675.7 ps                657.9 ps
setup slack, SS / TT / FF         +12.2 / +125.4 /        +4.8 / +110.7 /         +4.3 / +102.1 /
                                  +161.6 ps               +147.0 ps               +138.1 ps
hold slack, SS / TT / FF          +21.4 / +13.7 /         +20.1 / +11.7 /         +12.7 / +8.3 /
                                  +4.8 ps                 +4.7 ps                 +3.0 ps
shift mode: setup SS, hold FF     +31.7 ps, +4.8 ps       +27.9 ps, +4.7 ps       +26.7 ps, +3.0 ps
power at the workload, SS         230.3 mW                237.7 mW                244.0 mW
static drop, VDD                  1.92%                   2.01%                   2.06%
clock latency and skew, SS        250.0 ps, 19.7 ps       250.0 ps, 19.5 ps       250.4 ps, 26.2 ps
clock-pin slew, TT                37.5 ps                 37.5 ps                 50.6 ps
placed cells without fill         98,118                  98,118                  98,120
standard-cell area                14,279 um2              14,281 um2              14,291 um2
wire length                       603.0 mm                602.9 mm                603.1 mm
router and DRC violations         0, 0                    0, 0                    0, 0
timed endpoints, exceptions       80,485, 16              80,485, 16              80,485, 16
sign-off: added, resized, moved   426, 7, 2               426, 312, 34            428, 1,339, 337
================================  ======================  ======================  ======================

Sign-off counts a flavour swap as a resize and counts from the base over all
of a grade's rounds. The project's own count splits them (below).
Revision B has 78,312 synthesized cells. Line coverage 99.2%, branch
coverage 99.5%, mutants killed 96.7% (control mutants 95.0%).

Own checks
----------

Every own check passed on all three grades, and every bad case failed with
its expected line:

* Equivalence: each grade's final netlist against revision B's RTL, with
  ``scan_en`` and ``test_mode`` at 0, EQUIVALENT (exit 0) three times; the
  revision A layouts against revision A's RTL, EQUIVALENT three times; the
  base's final netlist against revision A's RTL, INCONCLUSIVE (exit 2), as
  the bad case requires (a listed weakness: no trace).
* Four-state reset check: 600 checks passed.
* Checks inside the block over the 11 runs with subblocks: motion latency
  13 cycles end to end and 9 in the solver (bound 18), all 14 clock gates
  closed in idle stretches, and the register block's gate closed in 14,387
  of 14,486 cycles of the modes run's mode 2 and 3 blocks with the register
  port quiet. The stuck solver gate, a solver bound of 8 cycles and an
  end-to-end bound of 12 cycles failed as expected.
* The functional round on each grade:

  ==============================  ==============  ==============  ==============
  figure                          base            eco148          eco152
  ==============================  ==============  ==============  ==============
  cells added                     426             426             428
  cells moved                     2               34              337
  cells resized                   5               54              529
  cells flavour-swapped           2               258             810
  footprint from the base         433 (0.44%)     738 (0.76%)     1,767 (1.81%)
  SLVT share                      25.9%           26.1%           26.8%
  new clock sinks, tree changes   58, 0           58, 0           58, 0
  register skew, SS / FF          21.3 / 16.6 ps  21.3 / 16.2 ps  31.5 / 19.5 ps
  clock-pin slew, SS / FF         49.7 / 33.9 ps  49.7 / 33.9 ps  74.0 / 41.1 ps
  ==============================  ==============  ==============  ==============

  eco148's and eco152's counts include their timing rounds; eco152's tree
  keeps its twelve resized leaf buffers. Scan shift passed through all 16
  chains on each grade at their new lengths: chain 7 1,027 flops, chain 10
  1,044, chain 12 1,023, the other ``clk`` chains 1,011 or 1,012 and chain 15
  (``csr_clk``) 77. The bad case with an added tree buffer failed the clock
  tree check, and one with new flop sinks alone passed it. A digest list
  with one digest changed failed ``check-revision-a``.
* The revision A layouts: scan shift, SLVT (25.8%), starting utilization
  (61.9%), skew and the ECO checks of ``eco148`` (footprint 0.14%) and
  ``eco152`` (1.23%) passed as in release 1.2, and their bad cases (a
  flipped chain polarity, an SLVT share of 40%, a utilization of 35.5%, a
  skew limit of 15 ps, a clock-path slew limit that is not measured, and an
  small ECO case with a footprint of 10%, three clock tree changes beyond
  buffer sizes and two changes to macros and supply wiring) failed.
* ``make scan-en-slack`` gave run scan-en-2's figures to the tenth of a
  picosecond: worst setup +5,285.9 ps (base), +5,281.8 ps (``eco148``) and
  +5,271.7 ps (``eco152``) at SS, worst hold +9.3, +9.4 and +9.7 ps at FF.
  Under the functional constraints it found no path from ``scan_en`` and
  failed as expected.

Hand-off views
--------------

``make handoff`` built the three grades' views again with the parasitics
extracted as sign-off extracts them. They are not committed. Every view but
the GDS has the digest of run handoff-4 on each grade. The GDS files have
the same size as there and differ in 1,144 (base), 1,752 (``eco148``) and
1,836 (``eco152``) bytes, all inside the library and structure header
records (BGNLIB, BGNSTR), which carry the date of writing.

The view check passed 27 items on each grade (largest difference 0.57 ps
against a tolerance of 2 ps), and its two bad cases failed. Timed with the
views (netlist, SPEF, SDC), the worst setup and hold of each mode and
corner came within 1 ps of sign-off's on each grade, 14 of 14 comparisons:
the largest difference is +0.58 ps (``eco148``, functional setup at TT, at
the pass-through stage-1 gate's enable, a port path); register paths agree
to 0.001 ps. The comparison's bad cases, a sign-off figure moved by 2 ps,
a sign-off run without one of its figures and a garbled line of the views'
timing, each failed. Timed without a board driver, the views'
worst hold at SS is -1.19 ps (base), -1.13 ps (``eco148``) and +0.04 ps
(``eco152``), as in handoff-4 (doc/integration.rst).

Not checked
-----------

The register files' views are typical only, so their paths and power are
estimates; the DRC deck ran on a sample of the die's windows; 2,343 of
49,447 RTL compare points rest on random cycles. CI (``make ci``) runs
neither whole sign-off nor the hand-off views.
