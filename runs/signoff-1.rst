First whole sign-off run
========================

``signoff run signoff/bdof.toml`` ran in full, both modes at the slow, typical
and fast corners, on the routed layout of commit 3f0dd4c's RTL with the flow
of that time (eight cores, 34 minutes 51 seconds).

::

    FAIL  slack        42 of 45 items passed
            fail removal/shift/SS: -0.062703 ns (at least 0), pt_rst_n to u_rst_pt.meta$_DFF_PN0_/RESETN
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.3352 % (at most 3), 39.9 mV at u_ref1_bank2.u_macro (217.266, 90.432)
            fail drop/VSS: 6.6108 % (at most 3), 41.6 mV at u_pred0_bank1.u_macro (73.79, 90.432)
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 15 exceptions match no path in any mode: set_false_path at
            constraints/bdof_func.sdc:106, set_false_path at constraints/bdof_func.sdc:109
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bdof
    SIGNOFF FAIL bdof (not signed off): 25 passed; failed: ir, slack, exceptions, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, drc, lvs, corners, parasitics, electrical, clocks, sdc, constrained and
goals. Setup slack was +12.7 ps, power 230.3 mW at the slow corner, and the
goal ``block_rate`` 256.

Causes and fixes
----------------

* Removal in shift mode: the reset pins reach the reset synchronizers' clear
  pins with a minimum input delay of 0 and no hold repair. In test mode the
  synchronizers are bypassed, so the shift constraints now cut the removal
  check at those pins, with that reason.
* Exceptions: the two false paths from ``csr_rst_n`` and ``pt_rst_n`` to their
  port outputs match nothing since the test-mode bypass is built from kit
  cells, so they were removed. Synthesis still needs the first of them,
  because it does not carry ``test_mode = 0`` through the bypass (see
  route-1.rst), so it reads it from a file of its own.
* IR drop: the worst points lie at the register files in the top row. See
  ir-1.rst.
* Record: runs/signoff.csv is written by the next whole run with
  ``--record``.
