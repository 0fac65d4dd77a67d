# Cinnamon-BDOF

Cinnamon-BDOF is the bidirectional optical flow refinement block of an 8K
video decoder: for each bi-predicted 16x16 luma block it refines the motion
of every 4x4 subblock from gradients and correlation sums, then corrects the
bi-averaged prediction or re-interpolates the subblock. It is one flat ASAP7
block of 79,199 synthesized cells and 20 register-file macros. The delivered
netlist is revision C: revision B, which adds the REINTERP register (a count
of re-interpolated subblocks) to revision A, with its reset handling between
the ports, the register bridge and the core mended. It comes in three grades
with one outline and pin-out: the base at 1.42 GHz, eco148 at 1.48 GHz and
eco152 at 1.52 GHz, the last two made by timing ECO on the routed base.
`rtl/` holds revision C, because that is the design. The layouts, though,
were built from revision A, and revisions B and C were laid on each as
functional ECO rounds, so the build recovers revisions B and A from committed
reverse patches and rebuilds the released layouts bit for bit before the
rounds.

![Placement of the base grade, revision C](runs/placement.png)

Placed cells of the base grade's revision C layout (run release-1.4), by
unit: cyan output stage, green correlation array, yellow solver, magenta
pass-through, purple fetch fills, red register-file read registers, dark
green output buffer, blue command queue, sequencer, registers and register
bridge; clock-tree buffers black.

## Targets and results

| target | specification | base, 704.2 ps (release-1.5) | eco148, 675.7 ps (release-1.5) | eco152, 657.9 ps (release-1.5) |
|---|---|---|---|---|
| core clock, setup at SS | 704.2 ps base, 675.7 ps final | +12.3 ps | +4.8 ps | +3.8 ps |
| hold at FF (SS) | no negative slack | +4.8 ps (+21.4 ps) | +4.7 ps (+20.1 ps) | +3.0 ps (+12.7 ps) |
| sign-off | SIGNOFF PASS | PASS with the release bars, 29 checks | the same | the same |
| register clock | 100 MHz, asynchronous | met | met | met |
| modes | functional and scan shift | both at every corner; shift setup +31.7 ps | shift setup +27.6 ps | shift setup +26.3 ps |
| uncertainty, OCV, port budgets | 3% setup, 8 ps hold, 5% OCV, 40/45/50% | sign-off's sdc, constrained and exceptions checks pass | the same | the same |
| full scan | every flop | 15,313 scan flops, 16 chains, all shifted | same | same |
| clock gating | a gate per unit | 14 gates, each seen closed | same netlist | same netlist |
| starting utilization | 62% | 61.9% | same floorplan | same floorplan |
| SLVT share | at most 32% | 25.9% | 26.1% | 26.8% |
| static IR drop, VDD / VSS | at most 3% | 1.92 / 1.80% | 2.01 / 1.87% | 2.06 / 1.92% |
| ECO footprint, all rounds | at most 3% | 0.45% (440 cells) | 0.76% (745) | 1.82% (1,774) |
| equivalence | netlist equals RTL | EQUIVALENT to revision C | EQUIVALENT | EQUIVALENT |
| block rate | cycles x lanes at most 256 | 64 x 4 = 256 | same RTL | same RTL |
| re-interpolated subblock | 3 times a corrected one | 4 times (missed), (64 + 48 k) / LANES cycles a subblock row | same RTL | same RTL |
| motion latency | at most 18 cycles | 13 end to end, 9 in the solver | same RTL | same RTL |
| die | at most 29,220 um2 | 251.2 x 116.3 um (29,219.9 um2) | same | same |
| size | about 82,000 cells, 20 macros | 79,199 cells, 20 macros | same | same |

Every figure is from run release-1.5 (commit 38273c5). Timing is at
SS (0.63 V, 100 C) unless marked; power at SS is 230.3, 237.7 and
244.0 mW. Scan, gating, latency, utilization, SLVT and the footprint are the
project's own checks in that run. The two latency counts are explained on
the [Testbench](tb/README.rst) page (Solver latency), and the constraints of
each mode in the [design plan](doc/spec.rst) (Clocks and resets) and the
[integration notes](doc/integration.rst) (Port timing). The slack of every
ECO round is on the [ECO rounds](doc/rounds.rst) page, and every run is
listed on the [Runs](runs/README.rst) page.

## What is closed and what is open

Closed: release 1.5 (its record: [Release 1.5](runs/release-1.5.rst)), one
uninterrupted `make signoff SIGNOFF_ARGS=--release` from a clean clone of
commit 38273c5, which rebuilt revision A's layouts with release 1.2's
DEF digests, laid the functional and reset rounds on each grade, and gave
SIGNOFF PASS with the release bars on all three grades. Every own check
passed, and the run ended with exit 0. The hand-off views' timing equals
sign-off's to 0.001 ps in every mode and at every corner of the three
grades. With it: the specification (`doc/`), the
model and the testbench (twelve runs, 99% line and branch coverage, and the
checks inside the block, the reset probe among them), the RTL of revision C
at full size, the constraints of both modes, the flow to GDS, the timing,
functional and reset ECO rounds, and the hand-off views.

Open:

- The time of a re-interpolated subblock misses its target: four times a
  corrected one's, where the specification asks for three.

There is no pending row in `tb/` or `signoff/`. The figures above come from
release-1.5 on commit 38273c5. Known limitations, with their figures,
are listed in the [integration notes](doc/integration.rst) (Known
limitations).

## Testing and sign-off

- `make ci` is the test command (`.ci/run` installs the Debian packages and
  calls it). It checks the documents, runs sign-off's design, bench,
  coverage and mutant checks, builds revision A's base to GDS, lays every
  timing round, compares the layouts with release 1.2's digests, lays the
  functional and reset rounds, and runs sign-off's layout and slack checks, the
  equivalence proofs and every own check with its bad case. A dry run from
  a clean clone of commit f295f39 with an empty home passed all 34 steps in
  2,222 s (37 minutes).
- `make signoff` rebuilds everything from a clean checkout and runs
  `signoff run` on `signoff/bdof.toml`, `signoff/bdof_eco148.toml` and
  `signoff/bdof_eco152.toml`, then the own checks and the views;
  `SIGNOFF_ARGS=--release` sets the release bars. Release-1.5 took
  8,795 s (2 h 27 min) on 15 cores, with a peak of 43.3 GB.
- `make handoff` writes each grade's views (GDS, LEF, Liberty per corner,
  netlist, SPEF, SDC per mode and corner) into `build/handoff/`.

[Building, testing and sign-off](scripts/README.rst) lists every step. The project
needs the `signoff` command, which is its sign-off; OpenROAD-flow-scripts
with the ASAP7 platform; OpenROAD, Yosys, Verilator and KLayout; and the
team's synthesis, place-and-route, simulation and equivalence tools, whose
versions and uses are on the [Tools](tools/README.rst) page.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the plan (spec.rst), function, interface, microarchitecture, ECO rounds, integration notes, design review |
| rtl/ | the RTL, one module per file, and the register file's simulation model |
| model/ | the bit-exact reference model |
| tb/ | the testbench, the checks inside the block, and pending misses |
| constraints/ | the functional and shift mode constraints, and the implementation constraints that synthesis and the flow read |
| flow/ | the flow settings and the floorplan, pin, grid, scan, placement and hand-off scripts |
| eco/ | the timing rounds, the functional round and the reset round: generators, change lists, the patch, shared procedures and the script that lays them; revisions B's and A's reverse patches, revision B's file digests and revision A's layout digests |
| tools/ | everything specific to the team's own tools |
| signoff/ | the sign-off configurations of the three grades and of the rounds' starting points, and the locked limits |
| scripts/ | the project's own checks and helpers |
| runs/ | the table of runs and a record of each deciding run |
| tests/cases/ | bad inputs on which the project's own checks are shown to fail, and the one-change cases of REINTERP |
