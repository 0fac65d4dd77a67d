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
1.48 GHz, and eco152, which aimed at 1.52 GHz and is signed off at 1.50 GHz.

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

Figures come from release 1.1, commit 4cff5c4, whose release run rebuilt all
three revisions from clean clones and signed them off (eco148 and eco152 from
clones of that commit, the base from a clone of commit 164f960, which differs
only in how `make signoff` orders its runs)
([runs/release-1.1.rst](runs/release-1.1.rst); other records in
[runs/](runs/)). The RTL is frozen at commit 3f0dd4c. The base layout is the
flow's of commit 6ba1446, bit for bit, the eco148 layout lays the change
list of commit 785759a on it, and the eco152 layout lays the three change
lists of commit cdcab20 on eco148's. Timing is at the slow corner (SS,
0.63 V, 100 C), with hold also at FF.

| target | specification | base (1.42 GHz) | eco148 (1.48 GHz) | eco152 (1.50 GHz) |
|---|---|---|---|---|
| core clock | 704.2 ps base, 675.7 ps final | setup +15.0 ps at SS, +120 ps at TT, +161 ps at FF | setup +2.2 ps at SS, +107 ps at TT, +147 ps at FF | 666.7 ps: setup +2.6 ps at SS, +103 ps at TT, +143 ps at FF; its 657.9 ps target is missed by 2.6 ps at SS (pending) |
| hold | no negative slack | +21.4 ps at SS, +8.2 ps at FF | +16.4 ps at SS, +4.9 ps at FF | +12.7 ps at SS, +3.0 ps at FF |
| sign-off | SIGNOFF PASS | PASS with release bars (release-1.1) | PASS with release bars (release-1.1) | PASS with release bars at 666.7 ps (release-1.1); PARTIAL, slack open, at 657.9 ps |
| register clock | 100 MHz, asynchronous | met | met | met |
| uncertainty, OCV, port budgets, drivers, loads | 3% setup, 8 ps hold, 5% OCV, 40/45/50% budgets | sign-off's sdc, constrained and exceptions checks pass | the same checks pass | the same checks pass |
| modes | functional and scan shift at 100 MHz | both timed at every corner | both timed at every corner | both timed at every corner |
| full scan | scan through every flop | 15,255 scan flops in 16 chains, each shifted through in simulation | the same chains, shifted through | the same chains, shifted through |
| clock gating | a clock gate per unit | 14 clock gates, each seen closed in idle stretches | the same gates | the same gates |
| starting utilization | 62% | 61.9% at the floorplan, 68.8% routed | same floorplan | same floorplan |
| SLVT share | at most 32% | 25.8% of standard cells | 25.9% | 26.6% |
| static IR drop | at most 3% per rail | 1.93% on VDD, 1.79% on VSS at 230 mW | 2.01% on VDD, 1.89% on VSS at 238 mW | 2.03% on VDD, 1.92% on VSS at 242 mW |
| ECO footprint | at most 3% of instances, all rounds | | 133 of 97,692 cells (0.14%), one round | 1,193 of 97,692 cells (1.22%), eco148's round and three more |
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

## ECO rounds

Each round is a change list in [eco/](eco/), written by its generator from
the timing of the database before it and laid on a copy by `eco/apply.tcl`,
which routes what changed. Slack is sign-off's (`signoff run --only slack`),
in functional mode: shift mode has over 85 ps at every corner in every round.
The footprint counts every cell changed from the signed-off base.

eco148, at 675.7 ps, on the routed base:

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
| 3 | -2.6 / +97.7 / +138.4 ps | -67.4 ps | 46 | +12.7 / +8.2 / +3.0 ps | 1.22% (1,193 cells) | 26.6% | EQUIVALENT | slack fails at 657.9 ps (eco152-3); PASS at 666.7 ps (release-1.1) |
| 4, not kept | -3.5 / +98.4 / +138.6 ps | -60.8 ps | 39 | +12.7 / +8.2 / +3.0 ps | 1.23% (1,200 cells, 2 added) | 26.6% | EQUIVALENT | slack fails (eco152-4) |

The records of the rounds ([runs/eco152-0.rst](runs/eco152-0.rst) to
[eco152-4.rst](runs/eco152-4.rst)) give the five worst setup paths and the
worst hold path of each. After round 3 one register path misses by 1.2 ps;
the other 45 late endpoints are `scan_en` into the register bridge's
`csr_clk` scan flops, under the crossing bound of one `clk` period, and into
the correlation array's clock gate. Every cell on those paths is SLVT and
the flops are the fastest scan flops there are. The round-3 layout misses
1.51 GHz (662.3 ps) by 0.009 ps on one bridge pin and passes 1.50 GHz
(666.7 ps) with +2.6 ps, so 1.50 GHz is the revision's grade.

## What is closed and what is open

All three revisions are signed off. The release run of release 1.1 rebuilt
them from clean clones of commits 164f960 and 4cff5c4 and gave SIGNOFF PASS with the release bars on
`signoff/bdof.toml` (base, 1.42 GHz), `signoff/bdof_eco148.toml` (eco148,
1.48 GHz) and `signoff/bdof_eco152.toml` (eco152, graded 1.50 GHz). The
project's own checks pass on all three layouts, and each is shown failing on
its bad case ([runs/release-1.1.rst](runs/release-1.1.rst)).

Open:

- eco152's target of 1.52 GHz (657.9 ps) is not met. Sign-off's slack check
  on `signoff/bdof_eco152_target.toml` ends SIGNOFF PARTIAL with slack open,
  listed in tb/pending: -2.6 ps at SS on 46 of 47,118 endpoints after three
  kept rounds and one that was not kept. The limiter is `scan_en`, whose
  functional input budget of 40% and crossing bound of one period leave about
  95 ps for its five-stage SLVT tree into the register bridge. Holding it low
  in functional sign-off would leave its shift-mode crossings without a bound
  that the limits allow, so a timing ECO on the frozen layout can't reach
  1.52 GHz. There is no signoff/pending.

Closed: the specification (doc/), the reference model and the testbench,
whose twelve runs pass on the RTL and on the netlists, with coverage of 99% of
lines and branches and mutants at their bars; the checks inside the block
(the motion latency of 13 cycles end to end and the solver's 9 cycles, each
against the bound of 18, and every clock gate closed in idle stretches); the
RTL at full size with `LANES` = 4, frozen at commit 3f0dd4c; the constraints
of both modes; the flow to GDS on the designed floorplan; the eco148 round and
the three eco152 rounds; equivalence of every final netlist and every round
to the RTL; the hand-off views of all three revisions and their check against
the layouts; the project's own layout and ECO checks.

Weaknesses, each within its target:

- eco148 and eco152 meet timing with little to spare: +2.2 ps and +2.6 ps of
  setup at SS, and +4.9 ps and +3.0 ps of hold at FF (scan paths). The limits
  hold both to a setup uncertainty of 21.1 ps, over 3% of their periods.
- eco152's clock tree has twelve leaf buffers resized for useful skew: the
  clock-pin slew at TT rose from 37.5 ps to 50.5 ps (limit 60 ps) and the
  registers' clock skew to 31.5 ps, against the own check's limit of 32.9 ps.
- The SLVT share of 25.8% (base), 25.9% (eco148) and 26.6% (eco152) is over
  the 24% that the plan set for the base. The cap of 32% is met.
- The register files' clock branch leads the registers by 57 ps at its latest
  pin at SS, against about 60 ps planned.
- Both pass-through stages were placed at the east end of the band, not
  stage 1 at the west edge as planned, so each input bit crosses the block
  before its first register. Its ports keep +46 ps of setup at SS in the base.
- The timing views carry no board driver. Driven faster than by a BUFx2, the
  pass-through inputs miss hold by up to 2.8 ps in the base and eco148, and
  by up to 4.2 ps in eco152 (doc/integration.rst).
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
eco148 round on the routed base and the three eco152 rounds on eco148's
layout and routes each, runs sign-off's frozen, routing and slack checks on
both revisions, proves each revision's netlist equal to the RTL, runs the ECO
checks, shows each own check failing on its bad case, and ends with a line
of passed and failed steps. Two dry runs from clean clones of commits
3807d7b and ff32dba passed all 25 steps in 57 and 62 minutes, each on a
machine busy with whole sign-off runs beside it; the eco152 steps took 14 of
the 62 minutes. Release 1.0's CI, without eco152 and with the machine to
itself, took 24 minutes, so about 40 are expected alone, but that was not
measured. CI leaves out the whole sign-off runs, eco152's slack check at its
1.52 GHz target (whose miss is listed) and the hand-off views, which take
two hours or more together.

`make signoff` rebuilds the three revisions from a clean checkout to GDS,
then runs one after the other `signoff run` on `signoff/bdof.toml`,
`signoff/bdof_eco148.toml` and `signoff/bdof_eco152.toml` (30 minutes to over
an hour each, most of it in the single-threaded timing audits), the slack check of `signoff/bdof_eco152_target.toml` at
657.9 ps, every own check of the three revisions, and the hand-off views;
`SIGNOFF_ARGS=--release` sets the release bars. Side by side, the runs need
more than this machine's 47 GB. From a clean clone with the release bars it
took 82 and 96 minutes for the two revisions of release 1.0 (two runs of the
same tree; the machines are shared, so the time varies). Release 1.1's run
was split over two clones (runs/release-1.1.rst) and gives no single time;
for three revisions one after the other we estimate two to two and a half
hours.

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
| constraints/ | the functional and shift mode constraints |
| flow/ | the flow settings and the floorplan, pin, grid, scan, placement and hand-off scripts |
| eco/ | the eco148 and eco152 rounds: generators, change lists, their shared procedures and the script that lays them |
| tools/ | everything specific to the team's own tools |
| signoff/ | the sign-off configurations of the three revisions, eco152's target and the rounds' starting points, and the locked limits |
| scripts/ | the project's own checks and helpers |
| runs/ | the table of runs and a record of each deciding run |
| tests/cases/ | bad inputs on which the project's own checks are shown to fail |
