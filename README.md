# Cinnamon-BDOF

Cinnamon-BDOF is the bidirectional optical flow refinement block of an 8K
video decoder. For each bi-predicted 16x16 luma block it reads a reference
tile and an initial prediction of each list, computes gradients and
correlation sums for every 4x4 subblock, solves a regularized 2x2
least-squares system for each subblock's refined motion, and then corrects the
bi-averaged prediction with the gradients or re-interpolates the subblock with
8-tap filters. It is one flat block in ASAP7: about 78,000 synthesized cells
and 20 register-file macros. The base revision runs at 1.42 GHz. Two
revisions made by timing ECO on the routed base follow it: eco148 at
1.48 GHz, and eco152 at 1.52 GHz.

![Placement of the base revision](runs/placement.png)

The picture shows the placed cells of the base revision, coloured by unit:
the row of 18 tile register files under the fetch ports on the north edge,
the two output register files at the south centre above the output pins, and
the pass-through band (striped rows) along the south edge between its pins on
the west and east edges. The routed layout is in
[runs/final-layout.png](runs/final-layout.png).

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

Release 1.2 signs off all three revisions in one run: `make signoff
SIGNOFF_ARGS=--release` from a clean clone of commit a2ec13d, with an empty
build folder and home and nothing else running on the machine, ended with
SIGNOFF PASS for the base, eco148 and eco152 at 1.52 GHz (657.9 ps), every
own check and the hand-off views of all three revisions
([runs/release-1.2.rst](runs/release-1.2.rst)). The figures below come from
that run (release-1.2) unless a cell names another run; runs are listed in
[runs/README.rst](runs/README.rst). The layouts are those of release 1.1 for
the base and eco148, bit for bit, and for eco152 release 1.1's layout with
round 6 laid on it. What changed since release 1.1 is the constraints:
functional mode now holds `scan_en` low, and shift mode times it (commits
58fb2b1, 81d9c5b and 1726b92). The RTL is frozen at commit 3f0dd4c. Timing
is at the slow corner (SS, 0.63 V, 100 C), with hold also at FF.

| target | specification | base (1.42 GHz) | eco148 (1.48 GHz) | eco152 (1.52 GHz) |
|---|---|---|---|---|
| core clock | 704.2 ps base, 675.7 ps final | setup +22.8 ps at SS, +125.3 ps at TT, +161.3 ps at FF (release-1.2) | setup +2.2 ps at SS, +111.0 ps at TT, +147.2 ps at FF (release-1.2) | 657.9 ps: setup +0.02 ps at SS, +102.3 ps at TT, +138.6 ps at FF (release-1.2) |
| hold | no negative slack | +21.4 ps at SS, +8.2 ps at FF | +16.4 ps at SS, +4.9 ps at FF | +12.7 ps at SS, +3.0 ps at FF |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks passed (release-1.2) | SIGNOFF PASS with the release bars, 29 checks passed (release-1.2) | SIGNOFF PASS with the release bars at 657.9 ps, 29 checks passed (release-1.2) |
| register clock | 100 MHz, asynchronous | met | met | met |
| uncertainty, OCV, port budgets, drivers, loads | 3% setup, 8 ps hold, 5% OCV, 40/45/50% budgets | sign-off's sdc, constrained and exceptions checks pass (release-1.2) | the same checks pass | the same checks pass |
| modes | functional and scan shift at 100 MHz | functional holds `scan_en` and `test_mode` low; shift times `scan_en` against both clocks; both modes at every corner | the same | the same |
| full scan | scan through every flop | 15,255 scan flops in 16 chains, each shifted through in simulation (release-1.2) | the same chains | the same chains |
| clock gating | a clock gate per unit | 14 clock gates, each seen closed in idle stretches | the same gates | the same gates |
| starting utilization | 62% | 61.9% at the floorplan, 68.8% routed | same floorplan | same floorplan |
| SLVT share | at most 32% | 25.8% of standard cells | 25.9% | 26.6% |
| static IR drop | at most 3% per rail | 1.93% on VDD, 1.79% on VSS at 230 mW (release-1.2) | 2.01% on VDD, 1.89% on VSS at 238 mW (release-1.2) | 2.06% on VDD, 1.94% on VSS at 244 mW (release-1.2) |
| ECO footprint | at most 3% of instances, all rounds | | 133 of 97,692 cells (0.14%), one round | 1,197 of 97,692 cells (1.23%), eco148's round and four more |
| equivalence | final netlist equal to the RTL | EQUIVALENT | EQUIVALENT | EQUIVALENT, each round too |
| block rate | cycles a block x lanes at most 256 | 64 x 4 = 256 | same RTL | same RTL |
| motion latency | at most 18 cycles from a subblock's last row entering the correlation array to its motion store | 13 cycles in every run (end to end); the solver's own share, from the sums, is 9 cycles | same RTL | same RTL |
| outline | die at most 29,220 um2 | 251.2 x 116.3 um (29,219.9 um2) | unchanged | unchanged |
| size | about 82,000 cells, 20 macros | 78,377 synthesized cells, 20 macros | same netlist | same netlist but for the ECO |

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
both modes, and fit it in shift mode too (+132 ps at SS in the base). Shift
mode's worst setup path is such a crossing, the register bridge's address
into a register block.

Synthesis, the layout flow and the ECO rounds read the implementation
constraints (`constraints/bdof_impl.sdc`), which are the functional ones
with `scan_en` left free, so that the flow builds and repairs the scan
enable's tree and the shift paths. With them the netlist is the same byte for
byte and the constraints read the same as before, so every layout stays as
built; the release run rebuilt all three and compared their DEF digests.
`make scan-en-slack` times the paths from `scan_en` in shift mode at every
corner of each revision, with the parasitics that its sign-off run extracted
(release-1.2, which gave the same figures as run scan-en-1 on the parasitics
of runs constraints-1 and eco152-r6):

| revision | setup, worst, SS / TT / FF | setup across the clocks, SS / TT / FF | hold, SS / TT / FF |
|---|---|---|---|
| base | +5,321.0 / +5,422.4 / +5,472.9 ps | +5,592.2 / +5,697.5 / +5,755.4 ps | +18.7 / +14.9 / +9.2 ps |
| eco148 | +5,321.3 / +5,422.8 / +5,472.9 ps | +5,597.2 / +5,704.1 / +5,759.7 ps | +18.9 / +14.9 / +9.4 ps |
| eco152 | +5,323.9 / +5,424.2 / +5,474.5 ps | +5,602.6 / +5,703.1 / +5,755.9 ps | +19.2 / +14.8 / +9.6 ps |

The worst setup is `scan_en` into the correlation array's clock gate on
`clk`, and the worst hold `scan_en` into the register bridge's scan flop
`acc_wdata[25]` on `csr_clk` (sign-off's shift-mode hold at SS reads the same
18.7 ps in the base).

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

## What is closed and what is open

Open: nothing against the specification. Release 1.2's run (one
uninterrupted `make signoff SIGNOFF_ARGS=--release` from a clean clone of
commit a2ec13d) signed off all three revisions, eco152 at 1.52 GHz among
them, in 4 h 16 min with a peak of 22.3 GB in use on the machine
([runs/release-1.2.rst](runs/release-1.2.rst)). There is no tb/pending
row and no signoff/pending.

Closed: the specification (doc/), the reference model and the testbench,
whose twelve runs pass on the RTL and on the netlists, with coverage of 99% of
lines and branches and mutants at their bars; the checks inside the block
(the motion latency of 13 cycles end to end and the solver's 9 cycles, each
against the bound of 18, and every clock gate closed in idle stretches); the
RTL at full size with `LANES` = 4, frozen at commit 3f0dd4c; the constraints
of both modes, functional with `scan_en` held low and shift timing it; the
flow to GDS on the designed floorplan; the eco148 round and the four kept
eco152 rounds; the sign-off of all three revisions with the release bars in
one run (release-1.2); equivalence of every final netlist and every round to the RTL;
the hand-off views of all three revisions with the new constraints and their
check against the layouts (27 view checks passed on each revision in
release-1.2, as in run handoff-2); the project's own layout and ECO checks.

Weaknesses, each within its target:

- eco148 and eco152 meet timing with little to spare: +2.2 ps and +0.02 ps of
  setup at SS, and +4.9 ps and +3.0 ps of hold at FF (scan paths). The limits
  hold both to a setup uncertainty of 21.1 ps, over 3% of their periods.
  eco152's worst path, the correlation array's column select into a gradient
  register, met 657.9 ps by 0.02 ps after round 6; a further round found no
  more on it.
- eco152's clock tree has twelve leaf buffers resized for useful skew: the
  clock-pin slew at TT rose from 37.5 ps to 50.5 ps (limit 60 ps) and the
  registers' clock skew to 31.5 ps, against the own check's limit of 32.9 ps.
- The SLVT share of 25.8% (base), 25.9% (eco148) and 26.6% (eco152) is over
  the 24% that the plan set for the base. The cap of 32% is met. The changes
  of eco148's and eco152's rounds that served only `scan_en`'s former
  functional paths (the register bridge's SLVT x4 scan flops among them) were
  not taken back.
- The register files' clock branch leads the registers by 57 ps at its latest
  pin at SS, against about 60 ps planned.
- Both pass-through stages were placed at the east end of the band, not
  stage 1 at the west edge as planned, so each input bit crosses the block
  before its first register. Its ports keep +46 ps of setup at SS in the base.
- The timing views carry no board driver. Driven faster than by a BUFx2, the
  pass-through inputs miss hold by up to 2.8 ps in the base and eco148, and
  by up to 4.2 ps in eco152 (doc/integration.rst).
- The hand-off SPEF files are the router's own extraction. Timed with them,
  register paths in the correlation array read -4.7 ps (eco148) and -9.5 ps
  (eco152) at SS, where sign-off's extraction passes them (run handoff-2;
  eco148's figure was the same in release 1.1 and was not listed then).
- Shift mode's timing audit in sign-off takes over an hour for each revision
  now that it times the capture paths too (the checks that wait for it ended
  75 to 81 minutes into each sign-off run of release-1.2); the configurations
  triple sign-off's time-outs (`patience = 3`).
- The eco152 round generators before round 6 still repeat their preamble and
  their collection of late clock leaves (round 6 uses shared procedures);
  they were not rewritten, since their change lists could not be generated
  again from the same parasitics to show that nothing changed.
- The clock trunk's double-width rule is assigned but has no effect, because
  the router keeps the least width on M5 to M7. The plan records the default
  width. Removing the statement was tried: the same inputs then route to
  another base layout (DEF digest 3b247107... against d5525219..., 164,410
  against 165,816 components), so it stays, with the reason in the script.
- A mutant of the correlation array's window registers survives every run,
  because no input can show it (tb/README.rst). The solver's clock-gate
  mutant is caught by the project's own gate check, not by sign-off's benches.
- 2,343 of 49,273 compare points of sign-off's RTL check rest on random
  cycles rather than a proof (2,342 in release 1.0's runs).

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing the
Debian packages that the checks use). It checks the documentation and the
elaboration rule for `LANES`, runs `signoff run --only
lock,design,bench,coverage,mutants` and the four-state reset check, builds
the base through detailed routing to GDS, runs sign-off's early checks on the
placed design and its layout and timing checks on the routed one, proves the
final netlist equal to the RTL, runs the project's layout checks and the
checks inside the block (the latency bounds and the clock gates), lays the
eco148 round on the routed base and the four eco152 rounds on eco148's
layout and routes each, runs sign-off's frozen, routing and slack checks on
both revisions, proves each revision's netlist equal to the RTL, runs the ECO
checks, shows each own check failing on its bad case, and ends with a line
of passed and failed steps. A dry run from a clean clone of commit 5619ac0,
with an empty home folder and nothing else running on the machine, passed
all 25 steps in 3,406 s (57 minutes), and one of commit 9302cac, after the
release run, in 3,316 s (55 minutes), 25 of 25 again; in the first, the
sign-off layout and slack checks on the
routed base, eco148 and eco152 took 9, 11 and 12 minutes. The CI run that
landed release 1.1's documents (commit cae3d57) took 2,939 s on the same
machine after the working session had ended. CI leaves out the whole sign-off runs,
the shift-mode slack record of `scan_en` and the hand-off views, which take
hours together.

`make signoff` rebuilds the three revisions from a clean checkout to GDS,
then runs one after the other `signoff run` on `signoff/bdof.toml`,
`signoff/bdof_eco148.toml` and `signoff/bdof_eco152.toml`, the shift-mode
slack record of `scan_en` (`make scan-en-slack`), every own check of the
three revisions, and the hand-off views; `SIGNOFF_ARGS=--release` sets the
release bars. Side by side, the sign-off runs need more than this machine's
47 GB, so they run one at a time. Release 1.2's run, from a clean clone of
commit a2ec13d with the release bars and nothing else on the machine (15
cores), took 15,377 s (4 h 16 min): 8 minutes to build the three layouts,
76, 82 and 79 minutes for the sign-off runs of the base, eco148 and eco152,
most of each in shift mode's single-threaded timing audit, and 11 minutes
for the `scan_en` record, the own checks and the hand-off views. Used memory
peaked at 22.3 GB (runs/release-1.2.rst).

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
| eco/ | the eco148 and eco152 rounds: generators, change lists, their shared procedures and the script that lays them |
| tools/ | everything specific to the team's own tools |
| signoff/ | the sign-off configurations of the three revisions and of the rounds' starting points, and the locked limits |
| scripts/ | the project's own checks and helpers |
| runs/ | the table of runs and a record of each deciding run |
| tests/cases/ | bad inputs on which the project's own checks are shown to fail |
