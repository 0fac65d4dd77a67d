eco152 at 1.52 GHz under the corrected functional constraints
=============================================================

Functional mode now holds ``scan_en`` at 0 by case analysis, as it holds
``test_mode``: the chip drives it only in test, and shift mode times it at
the shift clocks (constraints of commit 58fb2b1). Until then, functional
sign-off gave ``scan_en`` a 40% input budget on ``clk`` and bound its paths
into the register bridge's ``csr_clk`` scan flops by one ``clk`` period, and
those paths were what kept ``eco152`` from 657.9 ps after round 3
(runs/eco152-3.rst). Synthesis, the layout flow and the ECO rounds still
read the implementation constraints, which leave ``scan_en`` free, so every
layout is the one built before.

Round 0 of this attempt: round 3 at 657.9 ps
--------------------------------------------

Sign-off's slack check of round 3's layout at 657.9 ps under the corrected
constraints, commit 58fb2b1 with its eco152 configurations (run eco152-t0,
``signoff run signoff/bdof_eco152_target.toml --only slack``). That commit
named the shift-mode bounds of ``scan_en`` by a ``-through``; commits 81d9c5b
and 1726b92 name their ends instead, which bounds the same paths by the same
10 ns (runs/constraints-1.rst), and run record-4 timed the revision with
them.

=================  ===========  ===========  ==========  ===========
mode, corner       setup WNS    setup TNS    failing     hold WNS
=================  ===========  ===========  ==========  ===========
func, SS           -1.2 ps      -1.2 ps      1           +12.7 ps
func, TT           +102.2 ps    0            0           +8.2 ps
func, FF           +138.4 ps    0            0           +3.0 ps
shift, SS          +85.1 ps     0            0           +12.7 ps
shift, TT          +252.0 ps    0            0           +8.2 ps
shift, FF          +347.7 ps    0            0           +3.0 ps
=================  ===========  ===========  ==========  ===========

The one late endpoint is the register path that round 3 left:
``u_corr.column_q[0]`` to ``u_corr.grad_a_q[1][8]``, -1.2 ps. The column
select reaches 49 loads through one inverter. Every ``scan_en`` path is gone
from functional timing. Sign-off did not pass here, so new rounds follow.

Round 6: the last register path
-------------------------------

``eco/eco152_round6.tcl`` starts from round 3 (round 4 is not kept and
round 5 was not laid) and times it with the parasitics that run eco152-t0
extracted. It read the path at -1.7 ps. The repair's sizing, flavour swaps
and larger drives on every path under 3 ps, with hold kept at 3 ps, took
four cells: ``AO32x1`` to ``AO32x2`` on the path, an ``INVx1`` side load
down to ``INVxp33``, an ``XOR2x1`` side load down to ``XOR2xp5``, and the
capturing flop from ``SDFHx4`` to ``SDFHx2`` (SLVT both), which loads its
data net less. The generator then read +3.2 ps; no clock leaf was left to
skew. Laid by ``eco/apply.tcl``: no cell moved, 15 nets routed again, no
router violation.

Sign-off's slack check of the routed round at 657.9 ps (run eco152-r6,
same command):

=================  ===========  ===========  ==========  ===========
mode, corner       setup WNS    setup TNS    failing     hold WNS
=================  ===========  ===========  ==========  ===========
func, SS           +0.02 ps     0            0           +12.7 ps
func, TT           +102.3 ps    0            0           +8.2 ps
func, FF           +138.6 ps    0            0           +3.0 ps
shift, SS          +85.1 ps     0            0           +12.7 ps
shift, TT          +252.0 ps    0            0           +8.2 ps
shift, FF          +347.7 ps    0            0           +3.0 ps
=================  ===========  ===========  ==========  ===========

The worst path is the same one, now met by 0.02 ps: its rerouted nets came
out about 3 ps later than the generator had timed them on round 3's
parasitics. The only failing item was the pending row of the old target,
which had nothing left to cover.

=======================  =========================================
footprint from the base  1,197 cells (1.23%), ``make check-eco152``
SLVT share               26.6%, ``scripts/check_vt.py``
equivalence              EQUIVALENT (``make eco152-round-6``)
clock tree               unchanged: twelve leaves resized, as before
verdict                  slack passes at 657.9 ps; the revision is
                         configured at 657.9 ps from commit e1f7afe
=======================  =========================================

Round 7: written, not laid
--------------------------

``eco/eco152_round7.tcl`` runs round 6's generator on round 6 with the
parasitics of run eco152-r6, on every path under 6 ps. It read the worst
path at -0.4 ps before and after its work: of its 56 flavour swaps none
reached that path, whose cells have no faster twin and whose capture leaf
gained nothing from another size. A round that adds 56 SLVT cells for no
gain on the worst path was not laid, so round 6 is the revision's last
round.

Changes of earlier rounds that served only ``scan_en``'s functional paths
(the bridge's SLVT x4 flops among them) could now be taken back. They were
not: the footprint (1.23% of 3%) and SLVT share (26.6% of 32%) are within
their limits, and taking them back would mean another routed round and
whole sign-off for no target.
