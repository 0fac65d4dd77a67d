Constraints with scan_en held low in functional mode
====================================================

Commit 58fb2b1 splits the constraints. ``constraints/bdof_func.sdc``, which
sign-off's functional mode and the hand-off read, holds ``scan_en`` at 0 by
case analysis, as it holds ``test_mode``. ``constraints/bdof_shift.sdc`` no
longer holds ``scan_en`` high: it gives it 40% of the shift period as input
delay against each clock and binds its pairings across the two clocks by one
shift period. ``constraints/bdof_impl.sdc``, which synthesis, the layout flow
and the ECO rounds read, sets ``bdof_scan_en_free`` and sources the
functional file, so ``scan_en`` stays free there, as it was.

The layouts stay as built
-------------------------

* Synthesis with the implementation constraints wrote the same netlist, byte
  for byte, as the build of release 1.1.
* ``write_sdc`` after reading the old functional constraints and after
  reading the implementation constraints, on the routed base, gave the same
  file. The new functional constraints differ from it in one line,
  ``set_case_analysis 0 [get_ports {scan_en}]``.

So nothing that the flow or the rounds read has changed, and each layout is
the one signed off before. The release run rebuilds them from a clean clone
and compares the DEF digests.

Exceptions that match paths
---------------------------

The bounds on ``scan_en``'s pairings across the clocks took three forms.

1. ``-through [get_nets scan_en]``: sign-off's timer crashed on it (signal 11
   in ``ExceptionThru::matches``, while seeding clock arrivals) in the
   shift-mode session at SS.
2. ``-through`` the input pins that the net drives (commit 58fb2b1). Timing
   applied the bounds (the paths showed in the path delay group with their
   10 ns), and the slack checks passed, but sign-off's exceptions check found
   that the two bounds matched no path (runs record-3: "2 of 16 exceptions
   match no path in any mode"). That check lays the bounds after a
   first timing update and then asks the timer for the paths of each bound.
   The same order, timed by hand in OpenROAD on the base, found no path for
   the ``-through`` form either, where laying the bounds with the rest of the
   constraints found 77.
3. ``-from`` the launching clock and ``-to`` the timing checks that
   ``scan_en`` reaches on the other clock's registers and gates (commit
   81d9c5b): 77 scan enable pins of ``csr_clk`` flops, and 15,192 scan enable
   pins of ``clk`` flops and clock gates. Only ``scan_en`` reaches a scan
   enable pin, so the bounds cover its pairings and nothing else; the
   functional crossings keep their one-period bound. In the same hand-timed
   order the two bounds cover 77 and 15,192 endpoints. In eco148 and eco152,
   though, the fanout of ``scan_en`` also ends at the outputs of four
   unloaded buffers of its tree, and the router's timer warned that the bound
   made them path ends (STA-3441); commit 1726b92 keeps only scan enable pins
   as ends.

A path's start point is the input port itself, so ``-through`` the port, as
in the first attempt at holding ``scan_en`` low (commit a5e32f3), matches
nothing.

Run constraints-1
-----------------

``signoff run signoff/bdof.toml --only
lock,sdc,constrained,exceptions,slack,clocks,crossings`` on the working tree
of commit 58fb2b1 (the second form of the bounds), and the same slack and
crossings checks on eco148:

======================  ==========================  ==========================
check                   base                        eco148
======================  ==========================  ==========================
lock                    PASS                        (not run)
crossings               PASS, 10 items              PASS, 10 items
slack                   PASS, 42 items              PASS, 42 items
sdc, constrained,       time-out of the shift-mode  (run stopped)
exceptions, clocks      audit at SS after 60 min
======================  ==========================  ==========================

The functional timing audit at SS took 44 minutes and the shift-mode one had
not finished at the time-out of an hour, with three other sign-off runs and
the hand-off views on the machine. With ``scan_en`` free, shift mode times
the capture paths into every scan flop's data pin beside the shift paths,
about twice the endpoints of before. The configurations now triple every
time-out (``patience = 3``, commit 7c5d357), and runs record-4 make these
checks again.

Slack of the base with ``scan_en`` held low (func; SS / TT / FF):

* setup +22.8 / +125.3 / +161.3 ps; the worst path is now the solver's
  ``recip_q[2]`` into ``y_low_q[28]``, where ``scan_en`` into the register
  bridge was worst before (+15.0 ps);
* hold +21.4 / +13.7 / +8.2 ps, as before.

eco148's worst setup path stays the column select into
``u_corr.grad_a_q[0][7]`` (+2.2 ps at SS), and its hold +4.9 ps at FF.

Shift mode, base: setup +132.0 ps at SS, the functional crossing from the
register bridge's address into ``u_csr.blocks[2]`` under its one-core-period
bound, which it keeps in this mode too; hold +18.7 ps at SS, ``scan_en``
into the bridge's ``acc_wdata[25]`` scan flop.

Run scan-en-1
-------------

``make scan-en-slack`` with the parasitics of constraints-1 (base, eco148)
and eco152-r6 (eco152), timed in the router's timing engine on each flow database (figures in
the README), on commit 1726b92; with the second form of the bounds it gave
the same figures. The bad case, the same script under the functional
constraints, failed as expected: ``no timed path starts at scan_en``.

Run handoff-2
-------------

``make -k handoff check-views check-views-bad`` on commit e1f7afe's working
tree (12 minutes, beside the record runs): all three revisions' views were
written with the new constraints, and the view check passed 27 items on
each; the two bad cases failed with 2 and 3 failures. After commits 81d9c5b and
1726b92 ``make -k handoff check-views`` wrote the shift-mode SDC views again
(the other views were unchanged) and the check passed 27 items on each
revision. The functional SDC
views hold ``scan_en`` and ``test_mode`` at 0; the shift views bound
``scan_en``'s crossings by 10 ns. eco152's views (657.9 ps):

==================  ============  =================
view                size          sha256
==================  ============  =================
bdof.gds            113.0 MB      a15fe79892a0...
bdof.lef            286 kB        111fe64e6494...
bdof.v              12.2 MB       bb6b41e4b1d3...
bdof_ss.lib         4.7 MB        92b4be973ae2...
bdof_tt.lib         4.8 MB        55c616138937...
bdof_ff.lib         4.6 MB        0d49f9023f98...
bdof_ss.spef        103.6 MB      e8cef71e7d82...
bdof_func.sdc       853 kB        eb4b1796bd81...
bdof_shift.sdc      1.9 MB        3d0f752a5384...
==================  ============  =================

The view sessions, timed without a board driver on the router's own extraction
(the SPEF of the views), read the worst hold at ``pt_in_data`` as -4.2 ps at
SS, -1.9 ps at TT and -2.3 ps at FF in eco152, and -2.8, -1.0 and -1.1 ps in
the base and eco148, as in release 1.1. They also read the worst setup at SS
as +15.4 ps in the base, -4.7 ps in eco148 and -9.5 ps in eco152, on register
paths in the correlation array (in eco152 ``grad_a_q[1][8]`` into
``prod_ab_q[1][15]``), where sign-off's own extraction passes them. The router's
extraction reads some of these paths more pessimistically than sign-off's
(tools/README.rst); eco148's -4.7 ps was the same in release 1.1's views.

Runs record-4
-------------

``signoff run --record --only sdc,constrained,exceptions,slack,clocks,crossings``
on each revision at commit 1726b92, the three side by side (76 to 77 minutes
each, almost all of it in the timing audits at SS; the shift-mode audit is
the longer):

==============  =========  =========  ==========  ===========  ======  =======
revision        sdc        constr.    exceptions  clocks       slack   cross.
==============  =========  =========  ==========  ===========  ======  =======
base            PASS, 23   PASS, 19   PASS, 3     PASS, 16     PASS    PASS
eco148          PASS, 23   PASS, 19   PASS, 3     PASS, 16     PASS    PASS
eco152          PASS, 23   PASS, 19   PASS, 3     PASS, 16     PASS    PASS
==============  =========  =========  ==========  ===========  ======  =======

Each records 16 exceptions, 46,447 excepted endpoints and 80,195 timed
endpoints in runs/signoff.csv, with ``max_delays_ns`` of 10.704, 10.676 and
10.658 (base, eco148, eco152), where release 1.1 recorded 14 exceptions over
794 endpoints.

