# Cinnamon-BDOF

Cinnamon-BDOF is the bidirectional optical flow refinement block of an 8K
video decoder. For each bi-predicted 16x16 luma block it reads a reference
tile and an initial prediction of each list, computes gradients and
correlation sums for every 4x4 subblock, solves a regularized 2x2
least-squares system for each subblock's refined motion, and then corrects the
bi-averaged prediction with the gradients or re-interpolates the subblock with
8-tap filters. It is one flat block in ASAP7: about 78,000 synthesized cells
and 20 register-file macros. The base revision runs at 1.42 GHz, and the
eco148 revision, made by a timing ECO on the routed base, at 1.48 GHz.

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

Figures come from release 1.0, commit c1dca6a, whose release run rebuilt
both revisions from a clean clone and signed both off
([runs/release-1.0.rst](runs/release-1.0.rst); other records in
[runs/](runs/)). The RTL is frozen at commit 3f0dd4c. The base layout is the
flow's of commit 6ba1446, bit for bit, and the eco148 layout lays the change
list of commit 785759a on it. Timing is at the slow corner (SS, 0.63 V,
100 C), with hold also at FF.

| target | specification | base (1.42 GHz) | eco148 (1.48 GHz) |
|---|---|---|---|
| core clock | 704.2 ps base, 675.7 ps final | setup +15.0 ps at SS, +120 ps at TT, +161 ps at FF | setup +2.2 ps at SS, +107 ps at TT, +147 ps at FF |
| hold | no negative slack | +21.4 ps at SS, +8.2 ps at FF | +16.4 ps at SS, +4.9 ps at FF |
| sign-off | SIGNOFF PASS | PASS with release bars (release-1.0) | PASS with release bars (release-1.0) |
| register clock | 100 MHz, asynchronous | met | met |
| uncertainty, OCV, port budgets, drivers, loads | 3% setup, 8 ps hold, 5% OCV, 40/45/50% budgets | sign-off's sdc, constrained and exceptions checks pass | the same checks pass |
| modes | functional and scan shift at 100 MHz | both timed at every corner | both timed at every corner |
| full scan | scan through every flop | 15,255 scan flops in 16 chains, each shifted through in simulation | the same chains, shifted through |
| clock gating | a clock gate per unit | 14 clock gates, each seen closed in idle stretches | the same gates |
| starting utilization | 62% | 61.9% at the floorplan, 68.8% routed | same floorplan |
| SLVT share | at most 32% | 25.8% of standard cells | 25.9% |
| static IR drop | at most 3% per rail | 1.93% on VDD, 1.79% on VSS at 230 mW | 2.01% on VDD, 1.89% on VSS at 238 mW |
| ECO footprint | at most 3% of instances, all rounds | | 133 of 97,692 cells (0.14%), one round |
| equivalence | final netlist equal to the RTL | EQUIVALENT | EQUIVALENT |
| block rate | cycles a block x lanes at most 256 | 64 x 4 = 256 | same RTL |
| solver latency | at most 18 cycles from a subblock's sums to its motion | 9 cycles in every run | same RTL |
| outline | die at most 29,220 um2 | 251.2 x 116.3 um (29,219.9 um2) | unchanged |
| size | about 82,000 cells, 20 macros | 78,377 synthesized cells, 20 macros | same netlist |

## ECO rounds of eco148

Each round is a change list in [eco/](eco/), written by its generator from
the timing of the database before it and laid on a copy by `eco/apply.tcl`,
which routes what changed. Slack is sign-off's, in functional mode (shift
mode has over 100 ps at every corner in both rounds).

| round | setup WNS SS / TT / FF | setup TNS SS | failing | hold WNS SS / TT / FF | footprint | SLVT | equivalence | sign-off |
|---|---|---|---|---|---|---|---|---|
| 0 (base at 675.7 ps) | -4.9 / +103.2 / +147.9 ps | -37.4 ps | 27 | +21.4 / +13.7 / +8.2 ps | 0 | 25.8% | EQUIVALENT | slack fails (eco148-0) |
| 1 | +2.2 / +106.9 / +147.2 ps | 0 | 0 | +16.4 / +8.6 / +4.9 ps | 0.14% (133 cells) | 25.9% | EQUIVALENT | PASS (release-1.0) |

## What is closed and what is open

Both revisions are signed off. The release run of commit c1dca6a rebuilt
both from a clean clone and gave SIGNOFF PASS with the release bars on
`signoff/bdof.toml` (base, 1.42 GHz) and on `signoff/bdof_eco148.toml`
(eco148, 1.48 GHz), with an ECO footprint of 0.14% and an SLVT share of
25.9% for eco148. The project's own checks pass on both layouts, and each is
shown failing on its bad case ([runs/release-1.0.rst](runs/release-1.0.rst)).
Nothing is pending: tb/pending is empty and there is no signoff/pending.

Closed: the specification (doc/), the reference model and the testbench,
whose twelve runs pass on the RTL and on the netlists, with coverage of 99% of
lines and branches and mutants at their bars; the checks inside the block
(the solver's latency of 9 cycles against its bound of 18, and every clock
gate closed in idle stretches); the RTL at full size with `LANES` = 4, frozen
at commit 3f0dd4c; the constraints of both modes; the flow to GDS on the
designed floorplan; the eco148 round on the routed base; equivalence of both
final netlists to the RTL; the hand-off views of both revisions and their
check against the layouts; the project's own layout checks.

Open, each a weakness rather than a failed target:

- eco148 meets timing with little to spare: +2.2 ps of setup at SS (the
  correlation array's gradient registers) and +4.9 ps of hold at FF (scan
  chain 15). The limits hold it to a setup uncertainty of 21.1 ps, 3.1% of
  its period, where the specification asks for 3%.
- The SLVT share of 25.8% (base) and 25.9% (eco148) is over the 24% that the
  plan set for the base. The cap of 32% is met.
- The register files' clock branch leads the registers by 57 ps at its latest
  pin at SS, against about 60 ps planned.
- Both pass-through stages were placed at the east end of the band, not
  stage 1 at the west edge as planned, so each input bit crosses the block
  before its first register. Its ports keep +46 ps of setup at SS.
- The timing views carry no board driver. Driven faster than by a BUFx2, the
  pass-through inputs miss hold by up to 2.8 ps (doc/integration.rst).
- The clock trunk's double-width rule is assigned but has no effect, because
  the router keeps the least width on M5 to M7. The plan now records the
  default width with the measured slew of 37.5 ps against 60 ps.
- A mutant of the correlation array's window registers survives every run,
  because no input can show it (tb/README.rst). The solver's clock-gate
  mutant is caught by the project's own gate check, not by sign-off's benches.
- 2,342 of 49,273 compare points of sign-off's RTL check rest on random
  cycles rather than a proof.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing the
Debian packages that the checks use). It checks the documentation and the
elaboration rule for `LANES`, runs `signoff run --only
lock,design,bench,coverage,mutants` and the four-state reset check, builds
the base through detailed routing to GDS, runs sign-off's early checks on the
placed design and its layout and timing checks on the routed one, proves the
final netlist equal to the RTL, runs the project's layout checks and the
checks inside the block, lays the eco148 round on the routed base and routes
it, runs sign-off's frozen, routing and slack checks on it, proves its
netlist equal to the RTL, runs the ECO checks, shows each own check failing
on its bad case, and ends with a line of passed and failed steps. It takes
about 25 minutes on this machine. CI leaves out the whole sign-off
runs and the hand-off views, which take over an hour together and 36 GB.

`make signoff` rebuilds both revisions from a clean checkout to GDS, runs
`signoff run` on `signoff/bdof.toml` and `signoff/bdof_eco148.toml` (about 35
minutes and 36 GB each), every own check of both revisions, and builds the
hand-off views; `SIGNOFF_ARGS=--release` sets the release bars. Other
targets: `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`,
`final` for the base; `eco148` for the ECO revision and `eco148-lists` to
write its change list again from a round-0 sign-off run; `equiv` and
`equiv-eco148`; `handoff` and `check-views`; `checks` and `checks-eco148`;
`probes` for the checks inside the block; `xcheck`; `sim` and
`sim-verilator` for the testbench; `placement-image` for the picture above
(it needs ImageMagick).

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
| eco/ | the eco148 rounds: generators, change lists and the script that lays them |
| tools/ | everything specific to the team's own tools |
| signoff/ | the sign-off configurations of both revisions and the locked limits |
| scripts/ | the project's own checks and helpers |
| runs/ | the table of runs and a record of each deciding run |
| tests/cases/ | bad inputs on which the project's own checks are shown to fail |
