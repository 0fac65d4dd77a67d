Scan, clock tree and routing to GDS
===================================

The flow was carried from placement to a merged GDS (``make final``) on eight
threads. The whole flow from synthesis takes three to four minutes.

Decisions along the way
-----------------------

* Global routing first stopped at pin access (DRT-0073 on 3,700 register
  file pins): ``place_macro -exact`` had put the macros' M4 pins between
  tracks. Without ``-exact`` the pins land on tracks and the row moves by
  0.27 um.
* Repair after the clock tree gave up early, because ``pt_rst_n`` reached the
  pass-through valid flops' data pins through the reset synchronizer's
  bypass, which synthesis had folded into the logic behind it (-134 to -146 ps
  whatever repair did). The bypass is built from kit cells since commit
  3f0dd4c, and the path is gone.
* The scan enable drove about 15,000 pins through 4,128 repair cells. A tree
  of its own, four levels with the 77 ``csr_clk`` flops on a short level, cut
  that to 1,686 cells and took it from the worst path to +7 ps at the tree.
* Removing the two reset false paths that sign-off found matching nothing made
  synthesis relax the whole clock (estimate 421 ps short, routed -120 ps):
  synthesis does not carry ``test_mode = 0`` through the bypass. It now reads
  the ``csr_rst_n`` false path from a file of its own.
* The register files' clock branch leads the registers by 47 ps at the slow
  corner and 29 ps at the fast one, short of the planned 60 ps. Delaying the
  register tree instead cost the scan enable's path into the ``csr_clk`` flops
  the same amount, so it was taken back.

Results of the last run before the grid change (F8)
---------------------------------------------------

=================  ===========  =========  ==========  =================  =====
stage              setup WNS    TNS        hold WNS    overflow           DRC
=================  ===========  =========  ==========  =================  =====
clock tree         -20.5 ps     -227 ps    +8.5 ps
global route       -4.6 ps      -4.6 ps    +10.0 ps    11 edges, 0 short
detailed route                                                            0
final, extracted   +13.6 ps     0          +5.6 ps                        0
=================  ===========  =========  ==========  =================  =====

Register-to-register slack at global route was +37 ps, so the 35 ps repair
margin held, and the shortest period by the final report was 671.5 ps, under
the 675.7 ps of the ECO revision. The final netlist was proved equal to the
RTL (``make equiv``), and the scan shift check passed on all 16 chains.
``signoff run --only slack,electrical,routing`` passed with setup +12.1 ps
and hold +4.8 ps.

Open: the trunk's double-width rule is assigned to 128 clock nets, but the
router writes every M5 to M7 segment at the default width. The global route
leaves 11 to 36 edges over the 25% reserve along the east edge of
``u_out_bank0``, none short of real tracks, and detailed routing is clean.
