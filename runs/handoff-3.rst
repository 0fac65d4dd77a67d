Hand-off parasitics as sign-off extracts them
=============================================

The hand-off views of every revision carried the router's own extraction as
their SPEF files. Timed with them, a chip would see the correlation array's
register paths fail at SS in ``eco148`` and ``eco152``, where sign-off passes
them. Run handoff-3 replaces that extraction with sign-off's, writes the
Liberty and SDC views again from it and times the views against the
sign-off runs of release-1.2 (bdof, bdof_eco148 and bdof_eco152), which were
made from the same DEF files bit for bit. Those are revision A's layouts. Run
handoff-4, at the end of this record, builds the views of revision B on the
three grades in the same way and times them against signoff-4.

Cause
-----

Sign-off reads the flow's DEF with the platform's LEF files into OpenROAD,
gives each cut layer a resistance (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm,
V6 and V7 8.2 ohm, V8 and V9 6.3 ohm), picks model 0 of
``rcx_patterns.rules`` and extracts with OpenROAD's defaults (merge limit
50 ohm, couplings under 0.1 fF grounded). The one extraction serves SS, TT
and FF: the three files of each run have the same digest, because the rules
hold a single model and sign-off scales capacitance for another kit only.
Its log of the base reads::

    [INFO RCX-0436] RC segment generation bdof (max_merge_res 50.0) ...
    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    [INFO RCX-0045] Extract 106642 nets, 860989 rsegs, 860989 caps, 1071783 ccs

The router's ``extract_parasitics`` is an engine of its own. Its database
already holds the same cut resistances from the flow, and model 0 is its
default, so with sign-off's settings it wrote the very file it writes
without them (103.3 MB and 106,332 nets against sign-off's 141.7 MB and
106,310). Its parasitics take 4.9 to 9.9 ps off the worst register paths'
setup slack (functional SS, and shift mode at every corner). The router
can't take sign-off's engine, and OpenROAD can't read the router's
database, so the hand-off now extracts in OpenROAD from the DEF.

Fix
---

``flow/handoff_spef.tcl`` repeats sign-off's extraction, single-threaded as
sign-off runs it, and writes ``bdof_ss.spef``, ``bdof_tt.spef`` and
``bdof_ff.spef`` from it with the time stamp cleared. For each revision the
file is the sign-off run's SS file byte for byte apart from that stamp. The
Liberty views are written from it as before. ``flow/handoff_sdc.tcl`` now
drops the library from each ``set_driving_cell`` of the SDC views: the
router's writer named the SS library there, and a session with only the TT
or FF libraries stopped on it (``[ERROR STA-0115] library
'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found``). The LEF, both
netlists, the database and the GDS are unchanged. Two extractions of the
base gave the same digest.

``make handoff-correlate HANDOFF_REVISION=x HANDOFF_SIGNOFF=run`` times the
netlist, SPEF and SDC views of each mode at each corner in a session of
their own with OpenROAD's timer (``scripts/view_slack.tcl``), as sign-off
times the layout, and ``scripts/check_view_slack.py`` compares the worst
setup and hold with the figures in the run's ``report.json``. It fails on a
difference over 1 ps that is not listed with its cause, on a missing or
unreadable figure, and when the run read another DEF or ran at another
period. ``HANDOFF_SIGNOFF`` defaults to the folder that ``make signoff``
writes for the revision.

Results
-------

Worst slack in ps, sign-off against the views of run handoff-2 (the
release-1.2 views, the router's extraction, read without the driver's
library name so that TT and FF load) and against those of run handoff-3.
Both are timed in OpenROAD.

base (704.2 ps):

============  ========  ==========  ==========  ========  ==========  ==========
mode, corner  setup     handoff-2   handoff-3   hold      handoff-2   handoff-3
============  ========  ==========  ==========  ========  ==========  ==========
func, SS      +22.79    +16.39      +22.79      +21.41    +21.40      +21.41
func, TT      +125.32   +125.75     +125.09     +13.67    +14.03      +13.67
func, FF      +161.28   +162.47     +161.12     +8.19     +8.54       +8.19
shift, SS     +132.04   +122.23     +132.04     +18.67    +18.82      +18.69
shift, TT     +298.72   +291.93     +298.72     +13.67    +14.03      +13.67
shift, FF     +394.32   +389.44     +394.32     +8.19     +8.54       +8.19
============  ========  ==========  ==========  ========  ==========  ==========

``eco148`` (675.7 ps):

============  ========  ==========  ==========  ========  ==========  ==========
mode, corner  setup     handoff-2   handoff-3   hold      handoff-2   handoff-3
============  ========  ==========  ==========  ========  ==========  ==========
func, SS      +2.23     -4.35       +2.23       +16.40    +16.52      +16.40
func, TT      +111.03   +111.53     +110.86     +8.65     +8.71       +8.65
func, FF      +147.23   +148.24     +146.90     +4.86     +4.83       +4.86
shift, SS     +103.08   +93.30      +103.08     +16.40    +16.52      +16.40
shift, TT     +269.92   +263.15     +269.92     +8.65     +8.71       +8.65
shift, FF     +365.52   +360.65     +365.52     +4.86     +4.83       +4.86
============  ========  ==========  ==========  ========  ==========  ==========

``eco152`` (657.9 ps):

============  ========  ==========  ==========  ========  ==========  ==========
mode, corner  setup     handoff-2   handoff-3   hold      handoff-2   handoff-3
============  ========  ==========  ==========  ========  ==========  ==========
func, SS      +0.02     -6.97       +0.02       +12.71    +11.67      +12.71
func, TT      +102.33   +102.56     +102.27     +8.25     +8.28       +8.25
func, FF      +138.61   +139.24     +138.43     +2.97     +3.69       +2.97
shift, SS     +85.14    +75.27      +85.14      +12.71    +11.67      +12.71
shift, TT     +252.04   +245.20     +252.04     +8.25     +8.28       +8.25
shift, FF     +347.66   +342.74     +347.66     +2.97     +3.69       +2.97
============  ========  ==========  ==========  ========  ==========  ==========

With handoff-2's views 5, 5 and 6 of the 12 figures missed by more than
1 ps. With handoff-3's every register path reads as in sign-off to the
thousandth of a ps, and the comparison passed 14 items on each revision::

    PASS func ss setup: views +0.018 ps, sign-off +0.018 ps, difference +0.000 ps (u_corr.grad_a_q[1][8]$_DFF_P_/D)
    PASS func ff setup: views +138.432 ps, sign-off +138.606 ps, difference -0.174 ps (u_passthru.u_stage1_gate.u_icg/ENA)
    14 passed, 0 failed, tolerance 1 ps

What is left, up to 0.34 ps at TT and FF setup (``pt_in_valid`` into the
pass-through's clock gate) and 0.03 ps at shift SS hold (``scan_en``), is
on port paths. Their input delays count from a reference register. The SDC
views name one for all three corners, chosen with the three loaded
(``u_output.u_window.ring_q[2117]`` in the base), while sign-off takes the
register nearest the mean at each corner (``u_corr.window_q[973]`` at TT).
At TT the late clock arrives at the first 0.23 ps after the second (199.79
against 199.56 ps), which is the whole difference of the base's TT setup.

``make handoff`` and ``make check-views`` passed on the three revisions (27
items each, largest difference of a port arc 0.56 ps), and
``check-views-bad`` failed on both its cases as before. The bad cases of
the comparison failed as expected::

    FAIL func tt setup: views +125.085 ps, sign-off +127.318 ps, difference -2.233 ps (u_passthru.u_stage1_gate.u_icg/ENA)
    FAIL shift tt setup: the sign-off run's setup_slack_shift_TT_ns is no number: '0.298723 ns'
    FAIL shift ff hold: no figure hold_slack_shift_FF_ns in the sign-off run
    FAIL tests/cases/view_slack_garbled.tsv:3: line not understood: func ss hold 21.407 u_output.u_reinterp.gen_vertical_list[0].gen_vertical_lane[2

The extraction took 67 to 77 s and 0.5 GB, and each timing session 80 to
130 s and up to 1.6 GB, with other work on the machine.

Not checked
-----------

The router's timer, which writes the Liberty views, reads the same
parasitics up to about 1 ps apart from OpenROAD's: +21.7 ps against +22.8 ps
for the base's worst setup at SS, and -0.4 ps against +0.02 ps in
``eco152``. The Liberty views were only checked against the layout in that
timer (``check-views``), not against sign-off. Without a board driver their
sessions now read the worst hold at SS as -0.7 ps in the base and
``eco148`` and -1.9 ps in ``eco152``, where handoff-2 read -2.8 and
-4.2 ps.

Sign-off times with copies of the sequential libraries in which the clock
gates' falling arc has lost its ``when`` condition. The view sessions read
the stock libraries and still matched, so the edit changes none of these
figures. A session with all three corners loaded was not used: OpenROAD
warns there that some arcs of the FF library's cells (``XOR2xp5`` and
``HAxp5`` among them) have no match in the SS library. Sign-off itself was not run
again.

Run handoff-4: revision B
-------------------------

The views of revision B come from each grade's functional round, the layouts
that signoff-4 signed off. ``make handoff-correlate`` checked that each run
had read the same DEF (c093b3e978ac for the base, 702e7aa3ada0 for
``eco148`` and d560f31f1250 for ``eco152``) at the grade's period. Each
grade's SPEF view is the SS file of signoff-4 byte for byte once the
``*DATE`` line is left out of both.

Worst slack in ps, sign-off (signoff-4) against the views (handoff-4), both
timed in OpenROAD:

base (704.2 ps):

============  ==========  ==========  ==========  ==========
mode, corner  setup,      setup,      hold,       hold,
              sign-off    views       sign-off    views
============  ==========  ==========  ==========  ==========
func, SS      +12.227     +12.227     +21.407     +21.407
func, TT      +125.385    +125.482    +13.673     +13.673
func, FF      +161.575    +161.574    +4.780      +4.780
shift, SS     +31.700     +31.700     +18.739     +18.739
shift, TT     +225.824    +225.824    +13.673     +13.673
shift, FF     +332.880    +332.880    +4.780      +4.780
============  ==========  ==========  ==========  ==========

``eco148`` (675.7 ps):

============  ==========  ==========  ==========  ==========
mode, corner  setup,      setup,      hold,       hold,
              sign-off    views       sign-off    views
============  ==========  ==========  ==========  ==========
func, SS      +4.790      +4.790      +20.113     +20.113
func, TT      +110.689    +111.271    +11.718     +11.718
func, FF      +146.960    +147.362    +4.707      +4.707
shift, SS     +27.916     +27.916     +18.823     +18.823
shift, TT     +213.600    +213.600    +11.718     +11.718
shift, FF     +316.887    +316.887    +4.707      +4.707
============  ==========  ==========  ==========  ==========

``eco152`` (657.9 ps):

============  ==========  ==========  ==========  ==========
mode, corner  setup,      setup,      hold,       hold,
              sign-off    views       sign-off    views
============  ==========  ==========  ==========  ==========
func, SS      +4.281      +4.281      +12.740     +12.740
func, TT      +102.051    +102.273    +8.270      +8.270
func, FF      +138.121    +138.435    +2.964      +2.964
shift, SS     +26.738     +26.738     +12.740     +12.740
shift, TT     +210.184    +210.184    +8.270      +8.270
shift, FF     +309.586    +309.586    +2.964      +2.964
============  ==========  ==========  ==========  ==========

The comparison passed its 14 items on each grade with no difference listed
with a cause::

    PASS func ss setup: views +12.227 ps, sign-off +12.227 ps, difference +0.000 ps (u_csr.reinterp[22]$_SDFF_PP0_/D)
    PASS func tt setup: views +111.271 ps, sign-off +110.689 ps, difference +0.582 ps (u_passthru.u_stage1_gate.u_icg/ENA)
    14 passed, 0 failed, tolerance 1 ps

Every register path reads as in sign-off to the thousandth of a ps. What is
left is functional setup at TT and FF on the port path from ``pt_in_valid``
into the pass-through's clock gate, where the views now read up to 0.58 ps
more slack than sign-off (``eco148`` at TT). As in handoff-3, the SDC views
count the input delays from one reference register for all three corners
(``u_passthru.pt_out_data[338]`` in the base and ``eco148``,
``u_output.u_window.center[14]`` in ``eco152``), while sign-off takes the
register nearest the mean at each corner. In sign-off's reports the two
registers' arrivals differ by at most 0.19 ps, which does not account for
all of ``eco148``'s 0.58 ps. The rest was not traced, since it is under the
tolerance and on a path with 110 ps of slack.

``scripts/check_views.py``, run with the arguments that ``make check-views``
gives it, passed 27 items on each grade: the size, 1,750 pins alike, and at
each corner 140 of 140 sampled figures with an arc in the Liberty view. The
largest difference of a port arc was 0.57 ps in the base and 0.56 ps in
``eco148`` and ``eco152``, each the late clock-to-output fall of
``fetch_ref0_ready`` at SS, against a tolerance of 2 ps.

The sessions that write the Liberty views time the layout in the router's
timer without the board driver. Their worst slack in ps was:

=======  ========  ========  ========  ========  ========  ========
grade    setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=======  ========  ========  ========  ========  ========  ========
base     +11.97    +129.09   +167.93   -1.19     +4.15     +3.36
eco148   +4.46     +114.94   +153.77   -1.13     +4.20     +3.20
eco152   +4.17     +107.90   +143.63   +0.04     +5.58     +3.02
=======  ========  ========  ========  ========  ========  ========

The logs give the figure but not its pin. In revision A's views the worst hold
without a driver lay at the first pass-through stage (runs/handoff-1.rst), and
handoff-3's sessions read -0.7, -0.7 and -1.9 ps at SS. With the BUFx2,
sign-off gives the pass-through inputs +23.2, +24.0 and +23.1 ps of hold at SS
and +17.1, +16.7 and +16.7 ps at FF. The router's timer now reads the worst
setup at SS 0.1 to 0.3 ps below sign-off.

Not checked in handoff-4:

* the pin of the worst hold in each Liberty session, which would take
  another session of the router's timer,
* ``check-views-bad`` on these views,
* the comparison's bad cases, whose logs predate these views.

The times and memory of the sessions were not recorded, and sign-off itself
was not run again.
