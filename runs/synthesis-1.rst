First synthesis at full size
============================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints at 704.2 ps, LVT first and SLVT and RVT allowed, every
register kept as written (``make synth``, RTL of commit 5ca9721).

==========================  ==============
figure                      value
==========================  ==============
cells                       78,596
registers                   15,263
area, cells and macros      15,757 um2
area of the 20 macros       4,586 um2
clock gates                 14
==========================  ==============

The plan expected about 82,000 cells at four lanes, of which about 7,000 are
scan, clock gates and margin that come later in the flow. The count is close
to the plan at ``LANES`` = 4, and two lanes would give about 65,000, further
from it, so ``LANES`` stays at 4.

Per unit, from trial synthesis of each unit alone at 675.7 ps:

====================  =======  =========
unit                  cells    registers
====================  =======  =========
``bdof_output``       40,900   7,164
``bdof_corr``         15,379   3,173
``bdof_solver``       10,790   1,297
``bdof_passthru``     2,057    1,026
``bdof_fill`` (four)  2,946    862
``bdof_outbuf``       949      227
20 macro wrappers     3,920    1,300
command, sequencer,   1,647    466
registers, bridge
====================  =======  =========

The solver came out about 2,300 cells over its estimate, mostly in the
twelve partial products, the two reciprocal products and the 320 flops of the
motion store. The output stage came out about 3,000 cells under.

The first synthesis of the same RTL before commit 5ca9721 reported its latest
path from the core reset synchronizer through its whole reset tree to
``fetch_pred0_ready`` (75 ps over by the synthesis estimate of the layout).
The port gates now take a reset synchronizer of their own, which drives only
the ready and valid outputs.
