Reset round: revision C on the three grades
===========================================

Revision C mends two faults in revision B's reset handling. After the
power-up resets, or with ``rst_n`` released before ``csr_rst_n`` is asserted,
a request level that the register bridge powered up with could cross into the
``clk`` half once the core left reset, and write the bridge's never-reset
address and data into a register (LAMBDA 0x9916 where 0x0040 is due). And
when ``rst_n`` was released inside the first stages' window, the port copy of
its synchronizer could let go an edge before the core copy, so a command and a
tile beat were acknowledged while the queue and the fill were still held in
reset, and lost. Both are shown by the reset probe (``tb/bdof_reset_probe.sv``),
which fails on revision B's RTL and passes on revision C's.

Each grade gets revision C as a functional ECO on the layout that its
functional round left (runs/functional-1.rst), rebuilt from revision A's RTL
with release 1.2's digests. The change lists come from
``scripts/reset_eco.py`` and were laid by ``eco/apply.tcl``.

First form
----------

The first form of revision C gated the port copy's second stage with the core
copy's second stage (an AND2 at ``u_rst_port.held_n``'s D), so the ports let
go one edge after the core. Laid on the base with eight cells (run reset-1a,
from the working tree before commit 69d800e), sign-off's frozen check passed,
and the functional mode kept its slack (setup +12.3 ps at SS, hold +4.8 ps at
FF), but two checks failed:

* slack: in shift mode, where each synchronized reset follows its pin,
  ``rst_n`` reached the new ``csr_clk`` flops under the one-core-period
  crossing bound: -4.0 ns of setup at the request flop and -3.8 ns of
  recovery at ``u_rst_core_csr.meta``.
* crossings: the new paths had no entries, and sign-off's reset scheme took
  ``u_rst_port.held_n`` for the first stage of a chain of its own, because its
  D no longer came from its first stage alone ("stage 1 of 2 ... must feed one
  flip-flop of its own clock and nothing else").

The shift constraints now bound the two reset pairings by one shift period,
as for ``scan_en``, and the crossing list names the new paths. With those,
run reset-1b passed slack (42 of 42 items, shift setup +31.7 ps at SS), sdc,
constrained and exceptions on the base, and crossings failed on the port copy
alone. The port copy was then changed to take the core copy's second stage
into its first stage: a clean two-flop chain, with the ports released two
edges after the core. That form moves one pin and adds seven cells.

The round
---------

On every grade the round moves ``u_rst_port.meta``'s D from its tie cell to
the core copy's second stage, and adds the two flops of ``u_rst_core_csr``
(DFFASRHQNx1) on the leaf net of ``csr_rst_n``'s synchronizer, two inverters,
the test-mode bypass, an AND2 on the request flop's D and an AND3 at the
request synchronizer's first stage. The freed tie cell feeds the new first
stage. Legalization placed the seven cells, 17 nets were routed again, and
the router reported 0 violations on each grade. No repair round was needed.

The project's checks of the three layouts (``make checks-reset-<grade>``)
passed:

==========  =====================  ============  =====  =========================
grade       footprint, all rounds  clock tree    SLVT   equivalence
==========  =====================  ============  =====  =========================
base        0.45% (440 cells)      60 new sinks  25.9%  EQUIVALENT to revision C
eco148      0.76% (745)            60 new sinks  26.1%  EQUIVALENT to revision C
eco152      1.82% (1,774)          60 new sinks  26.8%  EQUIVALENT to revision C
==========  =====================  ============  =====  =========================

The clock tree changed on no grade beyond buffer sizes (eco152's timing
rounds resized 12), and the 60 new sinks are revision B's 58 flops and the two
of ``u_rst_core_csr``. The scan chains are those of the functional round, and
all 16 shifted. Skew at SS stayed 21.3, 21.3 and 31.5 ps.

Sign-off's checks on this form (run reset-2, commit 5d9ec3c for the layouts
and 1b8dbd9 for the bench):

* base: crossings (14 of 14), frozen, structure; lock, design, size, equiv,
  bench (16 of 16), coverage, gatesim (24 of 24), mutants and rtl all passed.
  The mutant draw on revision C's RTL caught 29 of 30 and 18 of 20 control
  mutants. The new survivor inverts the load condition of the bridge's access
  contents, which no host that keeps to the handshake can show (testbench,
  Known survivors).
* eco148: slack (42 of 42, setup +4.8 ps at SS, hold +4.7 ps at FF), frozen
  and routing passed.
* eco152: slack (42 of 42, setup +3.8 ps at SS, hold +3.0 ps at FF), frozen
  and routing passed.

The whole sign-off of the three grades with the release bars is run
release-1.4 (runs/release-1.4.rst).
