First testbench runs on the RTL
===============================

The eleven runs of the testbench were first run in Verilator on the RTL of
commit dc904a2. Six passed and five failed (workload, modes, motion_store,
reset_core and random seed 1), all on the same symptom: corrected output
samples near the top of the range came out wrapped or as ``lo`` instead of
being clipped to ``hi``.

::

    workload, 438.240 ns, block 5 beat 0: got 101, expected 968 (lo 101, hi 968)
    modes, 1489.312 ns, block 6 beat 20, mode 1: got 0, expected 1021

Two 14-bit predictions plus the rounding offset reach 32,782, and the
gradient-correction lane added them in 15 bits, which hold 32,767 at most.
The sum is 16 bits wide since commit 90ef7c8.

=====================  ===========  ==========
run                    dc904a2      90ef7c8
=====================  ===========  ==========
workload               FAIL (5)     PASS
modes, seed 1          FAIL (2)     PASS
motion_store, seed 1   FAIL (2)     PASS
regs, seed 1           PASS         PASS
reset_core, seed 1     FAIL (13)    PASS
reset_csr, seed 1      PASS         PASS
reset_pt, seed 1       PASS         PASS
reset_min, seed 3      PASS         PASS
reset_sweep, seed 1    PASS         PASS
random, seed 1         FAIL (1)     PASS
random, seed 2         PASS         PASS
=====================  ===========  ==========

On 90ef7c8, ``signoff run --only lock,design,bench`` passes (bench 15 of 15
items, 79 s), with ``FIGURE block_cycles 64`` and ``FIGURE lanes 4``, so the
locked goal ``block_cycles * lanes <= 256`` is met exactly.

The coverage and mutant checks on the same commit (``--only
mutants,coverage``, six cores, 4 minutes 45 seconds) passed: coverage 3 of 3
items, mutants 2 of 2 items. Six mutants survived: four of the 30 drawn over
all modules and two of the 20 in control logic.

=====  =======================================================  ==========
no.    mutant                                                   draw
=====  =======================================================  ==========
0      ``u_corr.rows_held[1]`` stuck at 1 in the read-ahead     all
       space check
16     ``rst_in_n`` stuck at 1 in the reset synchronizer's      all
       test-mode bypass
20     a constant bit of the output stage's slot counter        all
21     one bit of the correlation window inverted               all
91     the solver's clock-gate enable held on during reset      control
108    the bridge's start condition inverted in the capture     control
       of the access address
=====  =======================================================  ==========

No run raised ``test_mode``, so survivor 16 needs a test-mode run. The others
are being answered in the testbench where an output can show them.
