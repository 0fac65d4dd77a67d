Static IR drop and the power grid
=================================

The first whole sign-off run measured 6.3% on VDD and 6.6% on VSS against the
3% limit, with the worst points at the register files of the top row, 40 mV
below the supply. The standard cells alone were at 3.7%. The block draws
230 mW at the slow corner, of which the register files' views account for
186 mW, in a core of 0.027 mm2.

Three grids were tried on the same RTL, floorplan (core sized at 57% before
the scan swap) and flow, and each was measured by ``signoff run --only
power,ir``:

=====  ================================================  ==========  ==========  ===============
run    grid                                              VDD drop    VSS drop    global route WNS
=====  ================================================  ==========  ==========  ===============
a      as before: M7 at 10.8 um, M8 and M9 at 21.6 um    6.71%       5.47%       +6.7 ps
c      M7 at 5.4 um, M8 and M9 at 10.8 um                3.77%       3.29%       -2.4 ps
d      as c, and M5 straps at 1.08 um over each          1.93%       1.79%       -4.2 ps
       register file, joined to its M4 bars and to M6
=====  ================================================  ==========  ==========  ===============

A denser M5 over the whole core (2.7 um in place of 5.4 um), tried first,
cost 34 ps on the scan enable's tree at global route (-27.3 ps), so M5 and M6
keep their pitch outside the register files. Grid d is the flow's grid since
commit 0f68b60.
