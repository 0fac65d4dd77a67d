# Cinnamon-BDOF

Cinnamon-BDOF is the bidirectional optical flow refinement block of an 8K
video decoder. For each bi-predicted 16x16 luma block it reads a reference
tile and an initial prediction of each list, computes gradients and
correlation sums for every 4x4 subblock, solves a regularized 2x2
least-squares system for each subblock's refined motion, and then corrects the
bi-averaged prediction with the gradients or re-interpolates the subblock with
8-tap filters. It is one flat block in ASAP7: about 78,000 synthesized cells
and 20 register-file macros. Software sets it up and watches it through
eight registers, REINTERP among them, which counts the subblocks that took
the re-interpolation path. The base grade runs at 1.42 GHz. Two grades made
by timing ECO on the routed base follow it: eco148 at 1.48 GHz, and eco152 at
1.52 GHz.

The delivered netlist is revision B. Revision A, the RTL that the three
grades were built and signed off from in release 1.2, had no REINTERP.
Revision B's counter was laid on each grade's routed layout as a functional
ECO, not by a new implementation (see Functional round below). `rtl/`, the
model, the testbench and the specification describe revision B, and the
build recovers revision A from a committed reverse patch.

![Placement of the base grade](runs/placement.png)

The picture shows the placed cells of the base grade's revision B layout
(the one that run signoff-4 signed off), coloured by unit: the row of 18
tile register files under the fetch ports on the north edge, the two output
register files at the south centre above the output pins, and the
pass-through band (striped rows) along the south edge between its pins on
the west and east edges. The functional round's 426 cells sit beside the
output stage, output buffer and register block cells that they connect to,
and do not change the picture visibly. The routed layout of revision A's
base is in [runs/final-layout.png](runs/final-layout.png).

| colour | unit |
|---|---|
| cyan | output stage (`u_output`) |
| green | correlation array (`u_corr`) |
| yellow | solver (`u_solver`) |
| magenta | pass-through (`u_passthru`) |
| purple | fetch fills (`u_fill_*`) |
| red | register-file read registers (`u_*_bank*`) |
| dark green | output buffer (`u_outbuf`) |
| blue | command queue, sequencer, registers, register bridge, reset synchronizers |

Cells without a unit name take the unit of the nearest named cell on their
nets; clock-tree buffers stay black.

## Targets and results

Release 1.3 signs off revision B on all three grades: one uninterrupted
`make signoff SIGNOFF_ARGS=--release` from a clean clone of commit 286fd45
rebuilt revision A's layouts with release 1.2's DEF digests, laid the
functional round on each grade, and ended with SIGNOFF PASS, 29 checks
passed with the release bars, for `signoff/bdof.toml`,
`signoff/bdof_eco148.toml` and `signoff/bdof_eco152.toml`, with every own
check and the hand-off views passing
([runs/release-1.3.rst](runs/release-1.3.rst)). Its figures equal those of
run signoff-4 (the layouts and bench of commit 59d1c6d), which the tables
below name where a cell gives a run; runs are listed in
[runs/README.rst](runs/README.rst). Each grade's layout is release 1.2's,
rebuilt bit for bit from revision A, with the functional round laid on it
(runs/functional-1.rst).
Timing is at the slow corner (SS, 0.63 V, 100 C), with hold also at FF.

| target | specification | base (1.42 GHz) | eco148 (1.48 GHz) | eco152 (1.52 GHz) |
|---|---|---|---|---|
| core clock | 704.2 ps base, 675.7 ps final | setup +12.2 ps at SS, +125.4 ps at TT, +161.6 ps at FF | setup +4.8 ps at SS, +110.7 ps at TT, +147.0 ps at FF | 657.9 ps: setup +4.3 ps at SS, +102.1 ps at TT, +138.1 ps at FF |
| hold | no negative slack | +21.4 ps at SS, +4.8 ps at FF | +20.1 ps at SS, +4.7 ps at FF | +12.7 ps at SS, +3.0 ps at FF |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks passed (release-1.3; the lock check passed in the working checkout) | SIGNOFF PASS with the release bars, 29 checks passed (release-1.3) | SIGNOFF PASS at 657.9 ps with the release bars, 29 checks passed (release-1.3) |
| register clock | 100 MHz, asynchronous | met | met | met |
| uncertainty, OCV, port budgets, drivers, loads | 3% setup, 8 ps hold, 5% OCV, 40/45/50% budgets | sign-off's sdc, constrained and exceptions checks pass | the same checks pass | the same checks pass |
| modes | functional and scan shift at 100 MHz | functional holds `scan_en` and `test_mode` low; shift times `scan_en` against both clocks; both modes at every corner; shift setup +31.7 ps at SS | the same; shift setup +27.9 ps at SS | the same; shift setup +26.7 ps at SS |
| full scan | scan through every flop | 15,313 scan flops in 16 chains, each shifted through in simulation at its new length | the same chains | the same chains |
| clock gating | a clock gate per unit | 14 clock gates, each seen closed in idle stretches, the register block's also while blocks run with the register port quiet | same netlist | same netlist |
| starting utilization | 62% | 61.9% at the floorplan, 68.8% routed (release-1.2) | same floorplan | same floorplan |
| SLVT share | at most 32% | 25.9% of standard cells | 26.1% | 26.8% |
| static IR drop | at most 3% per rail | 1.92% on VDD, 1.80% on VSS at 230.3 mW | 2.01% on VDD, 1.87% on VSS at 237.7 mW | 2.06% on VDD, 1.92% on VSS at 244.0 mW |
| ECO footprint | at most 3% of instances, all rounds | 433 of 97,692 cells (0.44%), the functional round | 738 cells (0.76%), eco148's round and the functional round | 1,767 cells (1.81%), eco148's and eco152's rounds and the functional round |
| equivalence | final netlist equal to the RTL | EQUIVALENT to revision B | EQUIVALENT to revision B | EQUIVALENT to revision B |
| block rate | cycles a block x lanes at most 256 | 64 x 4 = 256 | same RTL | same RTL |
| motion latency | at most 18 cycles from a subblock's last row entering the correlation array to its motion store | 13 cycles in every run (end to end); the solver's own share, from the sums, is 9 cycles | same RTL | same RTL |
| outline | die at most 29,220 um2 | 251.2 x 116.3 um (29,219.9 um2) | unchanged | unchanged |
| size | about 82,000 cells, 20 macros | 78,312 synthesized cells of revision B, 20 macros | same netlist | same netlist |

The latency row has two figures. The end-to-end one is what the
specification bounds: from the cycle in which the correlation array's
gradient stage takes a subblock's last pixel row to the cycle in which its
refined motion is written to the motion store. The solver's own count runs
from its sums to the same write. Both are checked against 18 in every
testbench run, on both simulators (tb/README.rst).

### Constraints

Functional mode (`constraints/bdof_func.sdc`) holds `scan_en` at 0 by case
analysis, as it holds `test_mode`: the chip drives it only in test, and the
specification has no at-speed capture mode. Its port budget stays in the
file. Shift mode (`constraints/bdof_shift.sdc`) leaves `scan_en` free, so it
times the enable's paths into every scan flop and clock gate, and every
functional path beside them, at 100 MHz. `scan_en` has 40% of the shift
period as input delay against each clock, and its pairings across the two
clocks are bound by one shift period with hold not checked; the bounds name
their ends, the scan enable pins of the other clock's flops and clock gates
(77 on `csr_clk`, 15,192 on `clk`), because a path's start point is the port
itself and sign-off's exceptions check found no path under a `-through`
form ([runs/constraints-1.rst](runs/constraints-1.rst)). The functional
crossings between `clk` and `csr_clk` keep their bound of one core period in
both modes, and fit it in shift mode too. Shift mode's worst setup path is
such a crossing: the register bridge's write flag and address into REINTERP,
through the 32-bit adder of a write that meets a completion (+31.7 ps at SS
in the base, +27.9 ps in eco148 and +26.7 ps in eco152, run signoff-4;
revision A's worst was +132 ps in the base).

Synthesis, the layout flow and the ECO rounds read the implementation
constraints (`constraints/bdof_impl.sdc`), which are the functional ones
with `scan_en` left free, so that the flow builds and repairs the scan
enable's tree and the shift paths. With them the netlist is the same byte for
byte and the constraints read the same as before, so every layout stays as
built; the release run rebuilt all three and compared their DEF digests.
`make scan-en-slack` times the paths from `scan_en` in shift mode at every
corner of each grade, with the parasitics that its sign-off run extracted.
The figures below are revision B's (run scan-en-2, on the parasitics of
signoff-4):

| grade | setup, worst, SS / TT / FF | setup across the clocks, SS / TT / FF | hold, SS / TT / FF |
|---|---|---|---|
| base | +5,285.9 / +5,423.2 / +5,472.9 ps | +5,551.4 / +5,691.8 / +5,755.4 ps | +18.7 / +14.9 / +9.3 ps |
| eco148 | +5,281.8 / +5,418.0 / +5,472.7 ps | +5,546.8 / +5,688.4 / +5,759.3 ps | +18.8 / +14.9 / +9.4 ps |
| eco152 | +5,271.7 / +5,411.3 / +5,473.0 ps | +5,534.4 / +5,680.5 / +5,755.6 ps | +19.3 / +14.9 / +9.7 ps |

The worst setup at SS and TT is now `scan_en` into the register block's
scan flop `scratch[15]`, whose scan enable net now also drives 11 of the
new counter flops (revision A's worst was +5,321.0 ps into the correlation
array's clock gate, release-1.2). The worst hold is
`scan_en` into the register bridge's scan flop `acc_wdata[25]` on `csr_clk`,
as before (sign-off's shift-mode hold at SS reads the same 18.7 ps in the
base).

Removing `scan_en` from functional timing moved each revision's worst
functional path: the base's from `scan_en` into the register bridge
(+15.0 ps) to the solver's reciprocal into `y_low_q` (+22.8 ps), eco148's
stays the column select into a gradient register in the correlation array (+2.2 ps), where `scan_en` had followed at +3.1 ps, and eco152's from `scan_en` to the correlation array's column
select into a gradient register.

## ECO rounds

Each round is a change list in [eco/](eco/), written by its generator from
the timing of the database before it and laid on a copy by `eco/apply.tcl`,
which routes what changed. Slack is sign-off's (`signoff run --only slack`),
in functional mode: shift mode has over 85 ps at every corner in every round.
The footprint counts every cell changed from the signed-off base. Rounds up
to 4 were timed with `scan_en` free in functional mode, as the constraints
had it then; round 6 and the new round 0 with it held low.

eco148, at 675.7 ps, on the routed base (constraints of release 1.1):

| round | setup WNS SS / TT / FF | setup TNS SS | failing | hold WNS SS / TT / FF | footprint | SLVT | equivalence | sign-off |
|---|---|---|---|---|---|---|---|---|
| 0 (base at 675.7 ps) | -4.9 / +103.2 / +147.9 ps | -37.4 ps | 27 | +21.4 / +13.7 / +8.2 ps | 0 | 25.8% | EQUIVALENT | slack fails (eco148-0) |
| 1 | +2.2 / +106.9 / +147.2 ps | 0 | 0 | +16.4 / +8.6 / +4.9 ps | 0.14% (133 cells) | 25.9% | EQUIVALENT | PASS (release-1.0, release-1.1) |

eco152, at its target of 657.9 ps, on eco148's layout:

| round | setup WNS SS / TT / FF | setup TNS SS | failing | hold WNS SS / TT / FF | footprint | SLVT | equivalence | sign-off |
|---|---|---|---|---|---|---|---|---|
| 0 (eco148 at 657.9 ps) | -15.6 / +96.2 / +138.3 ps | -1,215 ps | 184 | +16.4 / +8.6 / +4.9 ps | 0.14% (133 cells) | 25.9% | EQUIVALENT | slack fails (eco152-0) |
| 1 | -11.2 / +98.0 / +138.5 ps | -270.4 ps | 84 | +17.2 / +10.4 / +3.0 ps | 0.54% (525 cells) | 26.0% | EQUIVALENT | slack fails (eco152-1) |
| 2 | -3.5 / +97.0 / +138.3 ps | -62.3 ps | 32 | +12.7 / +8.2 / +3.0 ps | 1.10% (1,073 cells) | 26.6% | EQUIVALENT | slack fails (eco152-2) |
| 3 | -2.6 / +97.7 / +138.4 ps | -67.4 ps | 46 | +12.7 / +8.2 / +3.0 ps | 1.22% (1,193 cells) | 26.6% | EQUIVALENT | slack fails (eco152-3); PASS at 666.7 ps (release-1.1) |
| 4, not kept | -3.5 / +98.4 / +138.6 ps | -60.8 ps | 39 | +12.7 / +8.2 / +3.0 ps | 1.23% (1,200 cells, 2 added) | 26.6% | EQUIVALENT | slack fails (eco152-4) |
| 0 again: round 3, `scan_en` held low | -1.2 / +102.2 / +138.4 ps | -1.2 ps | 1 | +12.7 / +8.2 / +3.0 ps | 1.22% (1,193 cells) | 26.6% | EQUIVALENT | slack fails (eco152-t0) |
| 6, on round 3 | +0.02 / +102.3 / +138.6 ps | 0 | 0 | +12.7 / +8.2 / +3.0 ps | 1.23% (1,197 cells) | 26.6% | EQUIVALENT | slack passes (eco152-r6) |

Round 5 was written and not laid. Round 7, round 6's generator on round 6,
found no gain on the worst path and was not laid. The records
([runs/eco152-0.rst](runs/eco152-0.rst) to [eco152-4.rst](runs/eco152-4.rst)
and [eco152-6.rst](runs/eco152-6.rst)) give the worst paths of each round.
Up to round 4, 45 of the late endpoints were `scan_en` into the register
bridge's `csr_clk` scan flops, under the crossing bound of one `clk` period,
and into the correlation array's clock gate, so the revision was graded at
1.50 GHz in release 1.1. With `scan_en` held low in functional timing, one
register path was left on round 3 (the column select into a gradient
register, -1.2 ps), and round 6 met it with four cell swaps. eco152 is now
configured, checked and handed off at 657.9 ps; the grade's configuration
and the target's pending row are gone. Its setup margin at SS is 0.02 ps.

### Functional round: revision B

Revision B's counter is laid last on each grade's routed layout, after its
timing rounds: a patch of 401 cells (58 flops) placed in free sites, each
flop on an existing leaf net of its own unit's clock branch and stitched
into a `clk` chain (chains 7, 10 and 12 grow by 15, 32 and 11 flops, chain
15 is unchanged), then two repair rounds at the grade's period
([runs/functional-1.rst](runs/functional-1.rst)). Slack is sign-off's
(runs fn-*grade*-*round*, stopped after the functional reports, so
a dash marks a figure they had not written; round 3 is run signoff-4). The
footprint counts from the signed-off base over all rounds of the grade.

| grade | round | setup WNS SS / TT / FF | failing | hold WNS SS / TT / FF | footprint | SLVT | equivalence | sign-off |
|---|---|---|---|---|---|---|---|---|
| base | 1, the patch | -157.9 / +107.4 / +161.5 ps | 45 | +21.4 / +13.7 / +5.1 ps | 0.41% (401 cells) | | | slack fails |
| base | 2, buffers and sizing | -18.8 / +124.9 / +161.1 ps | 14 | +21.4 / +13.7 / +4.7 ps | 0.44% (433) | | | slack fails |
| base | 3, flavours and sizes | +12.2 / +125.4 / +161.6 ps | 0 | +21.4 / +13.7 / +4.8 ps | 0.44% (433) | 25.9% | EQUIVALENT to revision B | PASS (signoff-4) |
| eco148 | 1 | -187.2 / +79.5 / +146.9 ps | 40 | +20.1 / +11.7 / +4.6 ps | 0.55% (534) | | | slack fails |
| eco148 | 2 | -14.2 / +111.8 / +147.2 ps | 9 | +20.1 / +11.7 / - | 0.58% (567) | | | slack fails |
| eco148 | 3 | +4.8 / +110.7 / +147.0 ps | 0 | +20.1 / +11.7 / +4.7 ps | 0.76% (738) | 26.1% | EQUIVALENT to revision B | PASS (signoff-4) |
| eco152 | 1 | -203.9 / +69.1 / +138.3 ps | 38 | +12.7 / +8.3 / +3.0 ps | 1.64% (1,598) | | | slack fails |
| eco152 | 2 | -28.7 / +102.1 / +139.0 ps | 10 | +12.7 / +8.3 / +3.0 ps | 1.67% (1,631) | | | slack fails |
| eco152 | 3 | +4.3 / +102.1 / +138.1 ps | 0 | +12.7 / +8.3 / +3.0 ps | 1.81% (1,767) | 26.8% | EQUIVALENT to revision B | PASS (signoff-4) |

Every round routed with no router violation, and round 1 moved no placed
cell. In all three grades the late paths of rounds 1 and 2 ended at the
register block's counter in the north-west corner, most of them from the
output buffer at the middle of the south edge, about 210 um away. Against
revision A's RTL the equivalence of the base finds no proof (INCONCLUSIVE),
as its bad case requires.

## What is closed and what is open

Open: nothing. There is no tb/pending row and no signoff/pending. The
figures that the README and the integration notes mark as release 1.2's are
revision A's.

Closed: the specification (doc/), with REINTERP in the interface and the
plan's revision B; the reference model and the testbench, whose twelve runs
pass on revision B's RTL and on the netlists, with coverage of 99% of lines
and branches and mutants at their bars; the checks inside the block (the
motion latency of 13 cycles end to end and the solver's 9 cycles, each
against the bound of 18, and every clock gate closed in idle stretches); the
RTL at full size with `LANES` = 4, revision B frozen at commit a188d81;
revision A rebuilt from the reverse patch, with release 1.2's three DEF
digests, also from a tree exported without history; the constraints of both
modes; the flow to GDS on the designed floorplan; the eco148 round and the
four kept eco152 rounds, proved against revision A; the functional round on
all three grades, each EQUIVALENT to revision B and signed off
(signoff-4); the project's own layout, ECO and functional-round checks; the
hand-off views with parasitics extracted as sign-off extracts them, timed
against sign-off within 1 ps (runs/handoff-3.rst); release 1.3, the whole
sign-off of revision B from a clean clone with the release bars
(runs/release-1.3.rst).

Weaknesses, each within its target:

- eco148 and eco152 meet timing with little to spare: +4.8 ps and
  +4.3 ps of setup at SS, and +4.7 ps and +3.0 ps of hold at FF (scan
  paths). The limits hold both to a setup uncertainty of 21.1 ps, over 3% of
  their periods.
- Revision B's crossing from the register bridge into REINTERP, bound by one
  core period, is shift mode's worst path: +31.7 ps at SS in the base,
  +27.9 ps in eco148 and +26.7 ps in eco152, where revision A kept +132 ps,
  +103 ps and +85 ps.
- eco152's clock tree has twelve leaf buffers resized for useful skew: the
  clock-pin slew at TT rose from 37.5 ps to 50.6 ps (limit 60 ps) and the
  registers' clock skew to 31.5 ps, against the own check's limit of 32.9 ps.
- The SLVT share of 25.9% (base), 26.1% (eco148) and 26.8% (eco152) is over
  the 24% that the plan set for the base. The cap of 32% is met. The changes
  of eco148's and eco152's rounds that served only `scan_en`'s former
  functional paths (the register bridge's SLVT x4 scan flops among them) were
  not taken back, and the functional round's third repair swapped cells on
  existing paths under 6 ps as well.
- The functional round's repair used cells that the flow keeps out (one
  HB1xp67 hold buffer in eco152 and xp-sized cells), as eco152's round 6
  did. Sign-off has no rule against them.
- The equivalence against revision A's RTL, the functional round's bad case,
  ends without a proof rather than with a trace: the two netlists differ
  only after a write to 0x07 or a counted block has crossed the register
  bridge, deeper than the search reaches. The testbench on the final
  netlists (sign-off's gatesim) shows the difference.
- The register files' clock branch leads the registers by 57 ps at its latest
  pin at SS, against about 60 ps planned.
- Both pass-through stages were placed at the east end of the band, not
  stage 1 at the west edge as planned, so each input bit crosses the block
  before its first register.
- The timing views carry no board driver. Timed without one, their worst
  hold at SS is -1.2 ps in the base and -1.1 ps in eco148 (+0.04 ps in
  eco152), at the pass-through inputs as far as revision A's views showed; a
  chip that drives them faster than a BUFx2 must add that hold
  (doc/integration.rst, run handoff-4).
- Shift mode's timing audit in sign-off takes most of each run (the checks
  that wait for it ended 53 minutes into the base's run of signoff-4); the
  configurations triple sign-off's time-outs (`patience = 3`).
- The eco152 round generators before round 6 still repeat their preamble and
  their collection of late clock leaves; they were not rewritten, since their
  change lists could not be generated again from the same parasitics to show
  that nothing changed.
- The clock trunk's double-width rule is assigned but has no effect, because
  the router keeps the least width on M5 to M7. The plan records the default
  width. Removing the statement was tried: the same inputs then route to
  another base layout (DEF digest 3b247107... against d5525219..., 164,410
  against 165,816 components), so it stays, with the reason in the script.
- A mutant of the correlation array's window registers survives every run,
  because no input can show it (tb/README.rst). The solver's clock-gate
  mutant is caught by the project's own gate check, not by sign-off's benches.
  Several of REINTERP's one-change cases fail one run only (tb/README.rst).
- 2,343 of 49,447 compare points of sign-off's RTL check rest on random
  cycles rather than a proof, all in the correlation array, as in release
  1.2; every new register is proved.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing the
Debian packages that the checks use). It checks the documentation and the
elaboration rule for `LANES`, runs `signoff run --only
lock,design,bench,coverage,mutants` and the four-state reset check, builds
the base from revision A's RTL through detailed routing to GDS, runs
sign-off's early checks on the placed design, proves the final netlist equal
to revision A, runs the project's layout checks and the checks inside the
block (the latency bounds and the clock gates), lays the eco148 round on the
routed base and the four eco152 rounds on eco148's layout, proves each equal
to revision A and runs the ECO checks. It then compares the three layouts
with release 1.2's DEF digests, lays the functional round on each grade,
runs sign-off's placement, macro, grid, routing, frozen and slack checks on
revision B's layouts, proves each grade equal to revision B, runs the
functional round's checks (footprint, clock tree, scan shift at the new chain
lengths, SLVT, utilization, skew), shows each own check failing on its bad
case, and ends with a line of passed and failed steps. A dry run from a
clean clone of commit 286fd45, with an empty home folder and nothing else
on the machine, passed all 32 steps in 2,127 s (35 minutes). Sign-off's
layout and slack checks on revision B's base, eco148 and eco152 took 5, 5
and 5 minutes of it, and the functional rounds 3. CI leaves
out the whole sign-off runs, the shift-mode slack record of `scan_en` and the
hand-off views, which take hours together.

`make signoff` rebuilds revision A's three layouts from a clean checkout to
GDS, compares their DEF digests with release 1.2's, lays the functional round
on each grade, then runs `signoff run` on `signoff/bdof.toml` and
`signoff/bdof_eco152.toml` side by side and on `signoff/bdof_eco148.toml`
after them, the shift-mode slack record of `scan_en` (`make
scan-en-slack`), every own check of the three grades, and the hand-off views
with their timing against sign-off; `SIGNOFF_ARGS=--release` sets the
release bars. Release 1.3's run, from a clean clone of commit 286fd45 with
nothing else on the machine (15 cores, 47 GB), took 6,608 s (1 h 50 min),
44 minutes of it for the base's and eco152's sign-off runs side by side and
36 for eco148's, with a peak of 38.4 GB in use
([runs/release-1.3.rst](runs/release-1.3.rst)); four sign-off runs beside
the own checks needed more than the machine's 47 GB. Release 1.2's run of
revision A, with the three sign-off runs one after the other, took 15,377 s
(runs/release-1.2.rst).

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys,
Verilator and KLayout, and the team's synthesis, place-and-route, simulation
and equivalence tools, whose versions and uses are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the plan (spec.rst), function, interface, microarchitecture, integration notes, design review |
| rtl/ | the RTL, one module per file, and the register file's simulation model |
| model/ | the bit-exact reference model |
| tb/ | the testbench, the checks inside the block, and pending misses |
| constraints/ | the functional and shift mode constraints, and the implementation constraints that synthesis and the flow read |
| flow/ | the flow settings and the floorplan, pin, grid, scan, placement and hand-off scripts |
| eco/ | the eco148 and eco152 rounds and the functional round of revision B: generators, change lists, the patch, their shared procedures and the script that lays them; revision A's reverse patch and layout digests |
| tools/ | everything specific to the team's own tools |
| signoff/ | the sign-off configurations of the three revisions and of the rounds' starting points, and the locked limits |
| scripts/ | the project's own checks and helpers |
| runs/ | the table of runs and a record of each deciding run |
| tests/cases/ | bad inputs on which the project's own checks are shown to fail, and the one-change cases of REINTERP that the testbench page lists |
