Release 1.0
===========

Release 1.0 is commit c1dca6a. From a fresh clone of that commit, with an
empty build folder and an empty home folder, we ran::

    make signoff SIGNOFF_ARGS=--release

It started at 04:31 UTC on 2026-12-24 and took 82 minutes. The run
synthesized the RTL, took the base through the flow to GDS, laid the eco148
change list on a copy of the routed base and routed it, ran ``signoff run
--release`` on both configurations, then every own check of both revisions
with its bad case, and built the hand-off views. make ended with exit 0.

::

    SIGNOFF PASS bdof: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco148: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both layouts came out bit for bit as in the working build (6_final.def of
the base d5525219..., the same digest as the layout of signoff-2, and of
eco148 b4082b5e...). The base sign-off therefore repeats signoff-2 figure for
figure, and its record check passed against runs/signoff.csv. eco148's record
check passed against the figures of its first whole run (eco148-1.rst),
within the 2% that it allows.

The lock check has no lock folder to compare with in a fresh clone and is not
applicable there. In the working checkout, ``signoff run --only lock`` passed
on both configurations. Antennas are not applicable because the kit has no
antenna rules. No view is listed for rebuilding, no macro is a hardened
block, and no project-specific fault is listed. The base freezes nothing.

Figures
-------

=======================================  ===================  ===================
figure                                   base                 eco148
=======================================  ===================  ===================
core clock period                        704.2 ps             675.7 ps
setup slack, SS                          +15.0 ps             +2.2 ps
hold slack, FF                           +8.2 ps              +4.9 ps
power at the workload, SS                230.3 mW             237.6 mW
static drop, VDD and VSS                 1.93%, 1.79%         2.01%, 1.89%
clock latency and skew, SS               249.8 ps, 16.7 ps    249.8 ps, 16.7 ps
clock-pin slew, TT                       37.5 ps              37.5 ps
placed cells without fill                97,692               97,692
standard-cell area                       14,224 um2           14,226 um2
wire length                              595.2 mm             595.4 mm
router and DRC violations                0, 0                 0, 0
lines and branches covered               99.2%, 99.5%         99.2%, 99.5%
mutants caught, all and control          96.7%, 95.0%         96.7%, 95.0%
cells changed by the ECO                                      133 (25 moved), 0 added
=======================================  ===================  ===================

Own checks
----------

Every own check passed on both layouts, and every bad case failed with its
expected line:

* The equivalence check of each final netlist against the RTL: EQUIVALENT (exit 0), twice.
* Four-state reset check: 600 checks passed.
* Checks inside the block: the solver's latency at most 9 cycles over the 11
  runs with subblocks, and all 14 clock gates closed in idle stretches. The
  stuck solver gate and a latency bound of 8 cycles both failed as expected.
* Scan shift through all 16 chains, SLVT share (25.8% and 25.9%), starting
  utilization (61.9%), register skew (21.7 ps at SS, 14.9 ps at FF) on both
  layouts. Clock-pin slew is not applicable, since no constraint limits it.
* eco148 against the base: footprint 0.14% (limit 3%), clock tree unchanged
  but for buffer sizes (none resized), macros and supply wiring unchanged.
* Hand-off views against their layouts: 27 passed on each revision, the
  largest difference 0.56 ps against a tolerance of 2 ps.

Hand-off views
--------------

``make handoff`` wrote both revisions' views under build/handoff/. They are
not committed. The three SPEF files of a revision are the same file, because
ASAP7 has one set of extraction rules.

==================  ============  =================  =================
view                size (base)   sha256, base       sha256, eco148
==================  ============  =================  =================
bdof.gds            112.9 MB      f6a91645e180...    7590c0f5506b...
bdof.lef            286 kB        111fe64e6494...    111fe64e6494...
bdof.v              12.2 MB       5ca3340bf3a0...    6da9678c1164...
bdof_physical.v     19.6 MB       3bec8c014401...    96378911885c...
bdof_ss.lib         4.7 MB        0488e456a1c9...    6451fca22ce8...
bdof_tt.lib         4.8 MB        46676b7701e3...    e47540896f51...
bdof_ff.lib         4.6 MB        d8c2cfd09da4...    9c6e30866347...
bdof_ss.spef        103 MB        c47d4c492ce0...    b9de30f2ebe1...
bdof_func.sdc       853 kB        2060363685279...   a9f745dca2b0...
bdof_shift.sdc      855 kB        e49b37442943...    da3671f9a69c...
==================  ============  =================  =================

The LEF abstracts are equal, since the revisions share outline, pins and
obstructions.

Not checked
-----------

What the sign-off notes left open stands as in signoff-2: the register files'
views are typical only, so their paths and power are estimates; the DRC deck
ran on a sample of the die's windows; 2,342 of 49,273 RTL compare points rest
on random cycles. CI (``make ci``, 21 steps in 23 minutes on a clean clone of
commit c1dca6a) runs neither whole sign-off nor the hand-off views.
