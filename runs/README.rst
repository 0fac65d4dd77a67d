Runs
====

One line for each run that decided something, failed ones too. Slack is at
the slow corner (SS, 0.63 V, 100 C) against 704.2 ps unless the record says
otherwise. A dash means that the run did not reach the stage that gives the
figure.

============  ==========  ===============  ==========  ==========  =====  ========  =====  ===========
run           commit      stage reached    WNS (ps)    TNS (ps)    hold   overflow  DRC    area (um2)
============  ==========  ===============  ==========  ==========  =====  ========  =====  ===========
synthesis-1   5ca9721     synthesis        -88 (est)   -           -      -         -      15,757
place-1       5ca9721     placement        -80.5       -468        -      -         -      17,755
============  ==========  ===============  ==========  ==========  =====  ========  =====  ===========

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

The synthesis slack is the synthesis tool's own estimate of the layout. The
placement area is cells and macros. The placement WNS sits on the scan enable
fanout, which has no buffer tree before the clock tree step; the
register-to-register WNS is -22.5 ps (place-1.rst).
