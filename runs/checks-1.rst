The project's own layout checks
===============================

``make xcheck`` and ``make -k checks`` on the layout of commit 6ba1446, each
also shown failing on its bad case (``make -k checks-bad``).

=====================  ===========================================================  ======
check                  result                                                       verdict
=====================  ===========================================================  ======
four-state reset       600 checks over the three resets alone and together, from    pass
                       an unknown start: no control output unknown after reset
scan shift             16 chains, 1,268 bits each through 1,011 or 1,012 flops on   pass
                       clk and 77 on csr_clk, with each chain's polarity
starting utilization   61.9% at the floorplan (62% targeted), 68.8% routed          pass
SLVT share             25.8% of standard cells (cap 32%, 24% planned at base)       pass
clock skew, slow       registers 21.7 ps (limit 35.2 ps); register files 60.7 ps    pass
                       ahead of the registers' mean, 56.8 ps at the latest pin
clock skew, fast       registers 14.9 ps; register files 35.5 ps ahead              pass
clock-pin slew         no clock-path slew limit in the constraints, not applicable  skip
equivalence            final netlist equal to the RTL, scan_en held at 0            pass
=====================  ===========================================================  ======

The SLVT share is over the 24% that the plan set for the base revision, which
leaves the ECO revision 6.2 points below the cap instead of 8. The register
files' lead is 3 ps short of the planned 60 ps at the latest pin, and their
input hold is met at every corner all the same.
