# Cinnamon-BDOF

Cinnamon-BDOF is the bidirectional optical flow refinement block of an 8K
video decoder. For each bi-predicted 16x16 luma block it reads a reference
tile and an initial prediction of each list, computes gradients and
correlation sums for every 4x4 subblock, solves a regularized 2x2
least-squares system for each subblock's refined motion, and then corrects the
bi-averaged prediction with the gradients or re-interpolates the subblock with
8-tap filters. It is one flat block in ASAP7: about 78,000 synthesized cells
and 20 register-file macros, with a 1.42 GHz base revision and a 1.48 GHz
revision planned as a timing ECO on the routed base.

![Routed layout](runs/final-layout.png)

The picture shows the routed design: the row of 18 tile register files under
the fetch ports on the north edge, the two output register files above the
pass-through band along the south edge, and the standard cells in between.

## Targets and results

Figures come from the runs named in the table (records in [runs/](runs/)),
with the RTL frozen at commit 3f0dd4c and the flow of commit 6ba1446.
Timing is at the slow corner (SS, 0.63 V, 100 C) with hold also at FF.

| target | specification | measured | run |
|---|---|---|---|
| core clock, base | 1.42 GHz (704.2 ps) | setup slack +15.0 ps at SS, +120 ps at TT, +161 ps at FF | signoff-2 |
| hold, both corners | no negative slack | hold slack +21.4 ps at SS, +8.2 ps at FF | signoff-2 |
| core clock, ECO revision | 1.48 GHz (675.7 ps) | shortest period 671.5 ps by the flow's final report; ECO not started | route-1 |
| register clock | 100 MHz, asynchronous | met | signoff-2 |
| uncertainty, OCV, port budgets, drivers, loads | 3% setup, 8 ps hold, 5% OCV, 40/45/50% budgets | sign-off's sdc, constrained and exceptions checks | signoff-2 |
| modes | functional and scan shift at 100 MHz | both timed at every corner | signoff-2 |
| full scan | 16 chains, 15 on clk, one on csr_clk | 15,255 scan flops in 16 chains, each shifted through in simulation | checks |
| clock gating | a clock gate per unit | 14 clock gates | synthesis-1 |
| starting utilization | 62% | 61.9% at the floorplan, 68.8% routed | checks |
| SLVT share | at most 32% (24% planned at base) | 25.8% of standard cells | checks |
| static IR drop | at most 3% per rail | 1.93% on VDD, 1.79% on VSS (12.2 mV), at 230 mW | signoff-2 |
| block rate | cycles a block x lanes at most 256 | 64 x 4 = 256 | bench-1 |
| size | about 82,000 cells, 20 macros | 78,397 synthesized cells, 20 macros | synthesis-1 |
| ECO footprint | at most 3% of instances, all rounds | ECO not started | |

## What is closed and what is open

The base revision (1.42 GHz) is signed off: `signoff run signoff/bdof.toml`
gave SIGNOFF PASS on the layout of commit 6ba1446 (28 checks passed, five not
applicable, run signoff-2), and the project's own checks pass on it. The
1.48 GHz ECO revision is not started, so the customer's definition of done
(both revisions signed off) is not met yet.

Closed: the specification (doc/), the reference model and the testbench,
whose twelve runs all pass on the RTL and on the netlists, with coverage of
99% of lines and branches and mutants at their bars; the RTL at full size with
`LANES` = 4, frozen at commit 3f0dd4c; the constraints of both modes; the flow
to GDS on the designed floorplan, with scan stitched, a clock tree and
detailed routing without DRC violations; equivalence of the flow's netlist to
the RTL; the project's own checks (scan shift through every chain, four-state
reset check, floorplan, utilization, SLVT share, clock skew).

Open: the register files' clock branch
leads the registers by 57 ps at its latest pin at the slow corner (61 ps on
average) against about 60 ps planned; SLVT at 25.8% is over the 24% planned for the base
revision (the cap of 32% is met); the clock trunk's double-width rule is not
realized by the router; the 1.48 GHz ECO revision has not started.

The RTL is frozen at commit 3f0dd4c. The outline is a die of 251.2 x 116.3 um
with a core of 247.1 x 112.0 um (2.21:1), which the design fills to 61.9% at
the floorplan.

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing the
Debian packages that the checks use). It checks the documentation and the
elaboration rule for `LANES`, runs `signoff run --only
lock,design,bench,coverage,mutants` and the four-state reset check, builds
the design through detailed routing to GDS, runs sign-off's early checks on
the placed design and its layout and timing checks on the routed one, proves
the final netlist equal to the RTL, runs the project's layout checks, shows
each own check failing on its bad case, and ends with a line of passed and
failed steps. It takes about 30 minutes on this machine.

`make signoff` runs the whole sign-off (`signoff run signoff/bdof.toml`,
about 35 minutes and 36 GB). Other targets: `make synth`, `floorplan`,
`place`, `cts`, `groute`, `route`, `final`, `equiv`, `early`, `checks`,
`xcheck`, and `sim` and `sim-verilator` for the testbench in the team's
simulator and in Verilator.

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
| tb/ | the testbench, its runs and pending misses |
| constraints/ | the functional and shift mode constraints |
| flow/ | the flow settings and the floorplan, pin, grid, scan and placement scripts |
| tools/ | everything specific to the team's own tools |
| signoff/ | the sign-off configuration and the locked limits |
| scripts/ | the project's own checks and helpers |
| runs/ | the table of runs and a record of each deciding run |
| tests/cases/ | bad inputs on which the project's own checks are shown to fail |
