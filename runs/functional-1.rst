Functional round: revision B on the three grades
================================================

Revision B adds the REINTERP counter (58 flops) to the RTL. Each grade gets
it as a functional ECO on its signed-off routed database: the base at
704.2 ps, ``eco148`` at 675.7 ps on its round 1, and ``eco152`` at 657.9 ps
on its round 6. The layouts came from a fresh build of revision A's RTL,
patched back from ``rtl/``, and ``make check-revision-a`` found release
1.2's DEF digests (d5525219..., b4082b5e..., 1530304d...) before the round
started. A second build, from a tree exported by ``git archive`` with no
``.git`` folder and an empty build folder, reached the same three digests.

Slack figures of rounds 1 and 2 come from sign-off's slack check on each
round's layout (``signoff run signoff/<grade>.toml --only slack``), named
fn-<grade>-<round>. Those runs were stopped once the functional mode's
reports were written, so they judged neither shift mode nor every hold
figure. A dash marks a figure that the stopped run had not written. Round 3
of each grade is the layout that the whole sign-off run signoff-4 passed.

Round 1: the patch
------------------

Synthesis maps revision B's new logic alone (``eco/reinterp_patch.sv``,
``tools/synth_patch.tcl``, 450 ps): 401 cells, 58 of them flops. Its
inputs are nets of the routed netlist. The generator
(``scripts/functional_eco.py``) finds them in each grade's DEF: the
register outputs that the counter reads, the output stage's row start (the
enable of the multiplexer group that holds its own flop's output), the
core reset's buffered copies and the D inputs of the read-data holding
register, which the patch's outputs take over. Where a tapped net has
buffered copies, the nearest one of the same polarity is used. Each new
flop goes to the centroid of an existing leaf net of its unit's clock
branch and onto that net, at most 12 to a leaf, and is stitched into the
nearest chain after a flop of its own unit:

==============  =====  ======  ====================================
unit            flops  chain   inserted after
==============  =====  ======  ====================================
register block  32     10      ``u_csr.scratch[15]``
output buffer   15     7       ``u_outbuf.written_q[11]``
output stage    11     12      ``u_output.motion_valid_q``
==============  =====  ======  ====================================

Each SDFHx1 inverts, so chains 7 and 12, which gained an odd number of
flops, now invert where they did not, and chain 10 keeps its polarity. The
chain map of each grade says so, and the scan shift check reads it. The
three change lists differ only in the cells' places. ``eco/apply.tcl``
placed the 401 new cells in free sites, moved no placed cell, routed 511
nets again and reported no router violation on each grade.

Every late endpoint was then a bit of the register block's counter, in the
north-west corner, on the count's path from the output buffer at the middle
of the south edge, about 210 um away (along x and y).

Round 2: buffers and sizing
---------------------------

``eco/functional_repair.tcl`` timed round 1 with the parasitics of its
sign-off run. It put a chain of BUFx4f buffers, one every 45 um, on each
new net whose loads lie far from its driver (10 nets, 25 buffers in the
base and ``eco148``, 26 in ``eco152``), then repaired setup at a margin of
2 ps with sizing and flavour swaps. It read the count's paths at +2 ps or
better. Sign-off read them 16 to 31 ps worse once the new nets were
routed, and in ``eco152`` the write select from the register bridge's
request synchronizer into the counter joined them.

Round 3: flavours and sizes
---------------------------

The same generator on round 2's sign-off parasitics, at a margin of 6 ps,
changed only flavours and sizes (45 changes in the base, 207 in
``eco148``, 155 in ``eco152``, one hold buffer among them). In ``eco148``
and ``eco152`` the margin also took in existing register paths under
6 ps, which is where most of the swaps went.

Slack
-----

Worst slack in ps, functional mode, at each grade's period:

=======  =====  ===========  ===========  ===========  ========  =======  =======  =======
grade    round  setup SS     setup TT     setup FF     failing   hold SS  hold TT  hold FF
=======  =====  ===========  ===========  ===========  ========  =======  =======  =======
base     1      -157.9       +107.4       +161.5       45        +21.4    +13.7    +5.1
base     2      -18.8        +124.9       +161.1       14        +21.4    +13.7    +4.7
base     3      +12.2        +125.4       +161.6       0         +21.4    +13.7    -
eco148   1      -187.2       +79.5        +146.9       40        +20.1    +11.7    +4.6
eco148   2      -14.2        +111.8       +147.2       9         +20.1    +11.7    -
eco148   3      +4.8         +110.7       +147.0       0         +20.1    +11.7    +4.7
eco152   1      -203.9       +69.1        +138.3       38        +12.7    +8.3     +3.0
eco152   2      -28.7        +102.1       +139.0       10        +12.7    +8.3     +3.0
eco152   3      +4.3         +102.1       +138.1       0         -        +8.3     +3.0
=======  =====  ===========  ===========  ===========  ========  =======  =======  =======

Setup TNS at SS was -3,410 / -122.5 ps (base, rounds 1 and 2), -4,296 /
-72.7 ps (``eco148``) and -4,792 / -167.1 ps (``eco152``). Before the
round the grades had +22.8, +2.2 and +0.02 ps at SS (release-1.2).

Footprint
---------

Cells changed from the signed-off base over every round of the grade, the
timing rounds included (``scripts/check_eco.py --new-sinks``). Moved cells
are resized ones that legalization shifted, and are counted once in the
total.

=======  =====  =====  ========  =======  =====  ===========  =========
grade    round  added  swapped   resized  moved  changed      footprint
=======  =====  =====  ========  =======  =====  ===========  =========
base     1      401    0         0        0      401          0.41%
base     2      426    2         5        2      433          0.44%
base     3      426    2         5        2      433          0.44%
eco148   1      401    94        39       25     534          0.55%
eco148   2      426    96        45       28     567          0.58%
eco148   3      426    258       54       34     738          0.76%
eco152   1      401    695       502      335    1,598        1.64%
eco152   2      427    696       508      337    1,631        1.67%
eco152   3      428    810       529      337    1,767        1.81%
=======  =====  =====  ========  =======  =====  ===========  =========

The base has 97,692 standard cells. The clock tree gained the 58 new sinks
on existing leaf nets in every grade and no buffer, and ``eco152`` keeps
the twelve leaf buffers that its timing rounds resized.

Sign-off
--------

``signoff run`` on each grade's configuration, with ``--record`` (run
signoff-4, the layouts and bench of commit 59d1c6d, without the release
bars; base and ``eco152`` side by side at ``-j 6``, ``eco148`` at ``-j 4``
16 minutes later)::

    SIGNOFF PASS bdof: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bdof_eco148: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bdof_eco152: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` kept pins, pin order, outline and clock tree against the base of
revision A, the tree with the 58 new flops as its only new sinks. Its
``logic`` item is left out of the configurations, since the round adds logic
by design; the equivalence below stands in for it.

==============================  ===================  ===================  ===================
figure                          base                 ``eco148``           ``eco152``
==============================  ===================  ===================  ===================
period                          704.2 ps             675.7 ps             657.9 ps
setup, func SS / TT / FF        +12.2 / +125.4 /     +4.8 / +110.7 /      +4.3 / +102.1 /
                                +161.6 ps            +147.0 ps            +138.1 ps
hold, func SS / TT / FF         +21.4 / +13.7 /      +20.1 / +11.7 /      +12.7 / +8.3 /
                                +4.8 ps              +4.7 ps              +3.0 ps
setup, shift SS                 +31.7 ps             +27.9 ps             +26.7 ps
hold, shift SS / FF             +18.7 / +4.8 ps      +18.8 / +4.7 ps      +12.7 / +3.0 ps
register skew, SS / FF (own)    21.3 / 16.6 ps       21.3 / 16.2 ps       31.5 / 19.5 ps
clock-pin slew, SS / TT / FF    49.7 / 37.5 /        49.7 / 37.5 /        74.0 / 50.6 /
                                33.9 ps              33.9 ps              41.1 ps
port skew ``clk``, SS           6.2 ps               6.1 ps               7.3 ps
power                           230.3 mW             237.7 mW             244.0 mW
static drop, VDD / VSS          1.92 / 1.80%         2.01 / 1.87%         2.06 / 1.92%
SLVT share (own)                25.9%                26.1%                26.8%
footprint from the base         433 (0.44%)          738 (0.76%)          1,767 (1.81%)
equivalence to revision B       EQUIVALENT           EQUIVALENT           EQUIVALENT
scan shift, 16 chains (own)     16 passed            16 passed            16 passed
==============================  ===================  ===================  ===================

The same layouts were then signed off again with the release bars (run
signoff-4r, ``signoff run ... --release``, base and ``eco152`` side by side
at ``-j 6``, then ``eco148`` alone at ``-j 8``), which also compared the
figures with the record that signoff-4 wrote::

    SIGNOFF PASS bdof: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco148: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bdof_eco152: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 42, 40 and 47 minutes. Memory in use on the machine, sampled
every 15 s, peaked at 40.0 GB of 47 GB while the two ran side by side,
early in both runs. These runs are not a release: they judged the working
build, not one ``make signoff`` from a clean clone.

Skew, SLVT and scan shift are the project's own checks
(``checks-functional-<grade>``); the slew at TT is sign-off's, whose limit
of 60 ps applies there, and those at SS and FF come from the own clock
report. Shift mode's worst setup path is now revision B's crossing from the
register bridge's write flag and address into the counter, bound by one
core period; revision A's worst shift path had +132 ps in the base. Chains
7, 10 and 12 are 1,027, 1,044 and 1,023 flops long, and the others keep
their lengths (1,011 or 1,012 on ``clk``, 77 on ``csr_clk``).

The proof of the base against revision A's RTL ends without a verdict
(INCONCLUSIVE, exit 2) rather than with a trace, which is what the bad case
requires; a second attempt from reset ran out of its 20 minutes. The
testbench on the final netlists (sign-off's gatesim) reads REINTERP values
that revision A never returns.

``make scan-en-slack`` on signoff-4's parasitics (run scan-en-2) gives
``scan_en`` at least +5,271.7 ps of shift-mode setup and +9.3 ps of hold at
FF on every grade; its bad case under the functional constraints fails as
expected. Not checked here: the release bars, which the release run sets. The functional round's repair
used cells that the flow keeps out of synthesis and placement (one HB1xp67
hold buffer in ``eco152``, xp-sized cells from swaps), as ``eco152``'s round
6 did; sign-off has no rule against them.
