# Euskirchen-PSD

Euskirchen-PSD (`psd_top`) is the pillar scatter and BEV downsampling block
of the lidar perception NPU. It takes lidar pillars tile by tile on a 256-bit
AXI4-Stream, scatters them into four banks of ping-pong SRAM buffers, max-merges
pillars that land on the same cell, and sends each closed 16x16 tile out as an
8x8 grid of masked 2x2 maxima together with the tile's pillar index list. It
also carries the NPU mesh bus from west to east through exactly two register
stages. The block is one flat level in ASAP7 at 1.06 GHz with ten SRAM macros,
and a speed grade of it runs the core clock at 1.25 GHz.

![Supply grid of the routed speed grade](runs/fast_grid.png)

Routed speed grade (run 39) with the signal layers hidden: its 47 VDD and
47 VSS straps on M9, the regrid build's, over the ten macros.

The specification, ports and registers, design review, integration notes
and release notes are in [doc/specification.rst](doc/specification.rst),
[doc/interface.rst](doc/interface.rst),
[doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst) and
[doc/release_notes.rst](doc/release_notes.rst). The runs are listed in
[runs/README.rst](runs/README.rst), and which tool runs each step is given
in [tools/README.rst](tools/README.rst).

## Targets and results

Five builds are signed off. The frozen build is the routed database of the
RTL frozen at commit 622a949, and the ECO build is that database after the
kit-update ECO. The recovery build lays out the same netlist again with hold
repair fixed at its causes, and the regrid build lays out the recovery build
again with a regular M9 supply grid. The speed grade is the regrid build's
recipe on a netlist synthesized for a core clock of 800 ps, with the regrid
build's abstract. Run 39 rebuilt and signed off all five on a clean checkout
of commit f279d4b. Its first four builds are equal byte for byte to earlier
runs, so their figures are quoted from runs 13, 25 and 34, which run 39 gave
again.
Timing has extracted parasitics, 5% OCV and the specification's
uncertainty, with the updated kit's wire values in all but the frozen build.

| Target | Specification | Frozen (run 13) | ECO (run 13) | Recovery (run 25) | Regrid (run 34) | Speed grade (run 39) |
|---|---|---|---|---|---|---|
| core_clk setup, SS | 943 ps (speed grade 800 ps), slack 0 or better | +164.3 ps (egress clock gate) | +158.3 ps (same path) | +121.9 ps (index FIFO count) | +119.8 ps (same path) | +62.0 ps at 800 ps (index FIFO count) |
| Worst setup of any clock, SS | 0 or better | +140.8 ps (mesh_clk) | +137.4 ps (mesh_clk) | +121.9 ps (core_clk) | +119.8 ps (core_clk) | +62.0 ps (core_clk) |
| Hold at FF and SS, both modes | met with 8 ps uncertainty | +4.0 ps, +17.3 ps | +5.4 ps, +16.9 ps | +3.4 ps, +19.2 ps | +4.4 ps, +19.0 ps | +5.8 ps, +20.4 ps |
| Hold cells | the last three builds at most 2,000 and under 5 % | 7,081 (16.3 %) | 7,083 (16.3 %) | 1,135 (3.0 %) | 1,662 (4.37 %) | 1,335 with 854 port delay cells (3.68 %) |
| Port budgets (register skew core, mesh) | 40, 45, 55, 50 % of period | met (9.9, 11.2 ps) | met (10.3, 11.3 ps) | met (9.9, 16.9 ps) | met (12.3, 15.3 ps) | met (10.0, 29.2 ps) |
| Clock slew, TT | 60 ps | 31.0 ps | 32.0 ps | 27.0 ps | 31.8 ps | 33.2 ps |
| Throughput (`ingress_excess_cycles`) | 0 or less | 0 | 0 | 0 | 0 | 0 |
| Outline, 238.086 x 148.770 um | 35,420.0 to 35,420.1 um² | 35,420.05 um² | 35,420.05 um² | 35,420.05 um² | 35,420.05 um² | 35,420.05 um² |
| SLVT share | at most 28 % | 0.55 % | 0.55 % | 0.68 % | 0.72 % | 3.53 % |
| Static IR drop, VDD and VSS | 3 %, the last two below frozen | 1.38 %, 1.28 % | 1.44 %, 1.32 % | 1.78 %, 1.30 % | 1.05 %, 0.95 % (7.33, 6.65 mV) | 1.07 %, 0.92 % (7.46, 6.43 mV) |
| M9 supply straps | last two at one pitch, as many VDD as VSS | 26 VDD and 2 pieces, 28 VSS | same | same | 47 VDD, 47 VSS at 5.04 um | the regrid build's |
| Signal layers | M1 to M7, power M8 and M9 | none above M7 | none above M7 | none above M7 | none above M7 | none above M7 |
| Router violations, DRC beyond stock markers, LVS | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Equivalence of routed to synthesized netlist and RTL | proved | proved | proved | proved | proved | proved |
| Bench, coverage, mutants | pass, 90 % lines and branches | pass, 100 % lines, 99.4 % branches, 30/30 and 20/20 | same bench | same bench | same bench | same bench |
| Power on the workload, TT | | 83.9 mW | 84.5 mW | 83.1 mW | 83.2 mW | 89.7 mW |

Figures that rest on the SRAM macros are estimates, because their timing
views are typical only. The power figure counts the standard cells (22.8 mW
frozen, 22.0 mW recovery), the macros' own views (30.1 mW) and the
specification's 3.5 and 1.5 mW per macro on top (31.0 mW), so the macros
are counted about twice. The drop is computed at that power with the
supplies fed over every M9 pin shape, since no bump plan is given. psd_top
is the only level, so flat timing across a hierarchy has nothing to judge.

## Which build a top takes

A top planned now with a core clock of 943 ps (1.06 GHz) or slower should
take the regrid build, and a top with a core clock down to 800 ps
(1.25 GHz) the speed grade. The two share one LEF abstract byte for byte,
so a top laid out for one takes the other with its floorplan, routing and
supply unchanged and reads the other build's Liberty models; a top that
times the block flat or merges its GDS also takes that build's netlist,
parasitics, constraints and GDS. The regrid build's signal pins and outline
are those of the recovery and ECO builds, so a top's signal routing stays
as it is. Its supply pins form one pattern that a top grid continues, and
it leaves the top the most drop (11.57 mV of VDD and 12.25 mV of VSS,
against 6.41 and 9.83 mV for the recovery build). The ECO build stays the
deliverable of the kit update, with 2 of 43,417 standard cells changed.

A top that uses the views keeps to the rules of the integration notes for
timing corners and derates (sections 3.2 and 12.2), clock pin drivers
(12.2 and 13.2), resets and the constant index byte (7 and 12.2), the block
origin (12.5), the supply pattern and drop (5 and 5.2), and flat timing of
paths that return into the block (12.2).

## Current release

Release 1.4 is commit f279d4b and adds the speed grade. Run 39 ran the
release sign-off, the hand-off, the trial with its spoiled cases, the grid
checks, the path classes and the drop estimate on a clean checkout of it
([runs/14_speed_grade.rst](runs/14_speed_grade.rst)), and gave SIGNOFF
PASS for all five builds. Nothing stands in `signoff/pending`. The open
items are these:

- The input-port hold cells still depend on where the tree puts the port registers' branches; the mesh inputs take a hold cell besides the delay cell.
- The speed grade's SRAM lead is bounded at the tree stage on estimated wires; after routing it is read, not barred.
- The speed grade's mesh spread raised its mesh port register skew to 29.2 ps (bound 50 ps).
- The class tables' full paths come from the router's timer, which read the merge loop 9 ps worse than sign-off.
- The speed grade's models read APB input hold up to 4.70 ps pessimistic, 0.30 ps inside the trial's bar.
- The tree stage's mesh-buffer move stands in both tree scripts, the frozen build's and the later builds'.
- In the regrid mesh columns the rails of one net hang on one stack each.
- The regrid stacks take 3.0 % of M3, 8.0 % of M5 and 5.0 % of M7 tracks.
- The regrid drop assumes ideal feeds at all 94 M9 straps.
- The switching of `scan_en` is timed in no mode.
- The model comparison takes one figure a pin and skips clock pulse width and period.
- Paths that return into the block read up to 32.6 ps pessimistic with the models.
- The clock pin loads suit a strong driver only.
- The trial routing is light, and the top's drop and a merged GDS were not checked.
- The recovery VDD drop is 1.78 %, and the first three builds keep the irregular grid.
- Recovery hold at FF is met by 3.4 ps, with the kit's delay cells.
- The SRAM clock lead depends on a tree-builder option.
- In scan shift the resets reach some handshake outputs through the reset bypass.
- Counter bits above bit 19 are reached by no bench run.
- The SRAM figures are estimates.

Earlier releases are given in [doc/release_notes.rst](doc/release_notes.rst).

## Use

The project needs `signoff`, OpenROAD, KLayout, Python 3 and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, besides the tools named in
[tools/README.rst](tools/README.rst). `build/` may be a link to scratch
space, and every stage depends on the content of its inputs, not their
dates. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | sign-off groups lock, design, bench, coverage and mutants, the unit bench, the four-state reset run, the flow through placement with the floorplan, cell, mesh and scan checks, the other checks on their bad inputs, equivalence of the placed netlist, and the early sign-off runs of the frozen, recovery and regrid builds and the speed grade |
| `make signoff` | the five builds to GDS, each with the project's checks and the whole sign-off run |
| `make synth floorplan place cts route finish gds` | the frozen build stage by stage into `build/psd_top/` |
| `make kit eco` | the kit update into `build/kit/` and the ECO into `build/psd_top_eco/` |
| `make recovery` | the recovery build into `build/psd_top_recovery/` |
| `make regrid` | the regrid build into `build/psd_top_regrid/` |
| `make fast` | the speed grade into `build/psd_top_fast/` |
| `make fast-start fast-paths` | the regrid layout timed at 800 ps, and the speed grade, by path class with the worst path of each class |
| `make check-hold check-hold-regrid check-hold-fast` | hold cells of the last three builds by cause |
| `make check-grid check-grid-placed check-grid-fast` | the regrid and speed grade layouts against the grid plan |
| `make grid-estimate` | the grid plan's drop on the recovery placement |
| `make eco-start` | the frozen layout timed under the updated kit |
| `make handoff` | the views of every build into `handoff/` of its build folder |
| `make handoff-trial` | the views tried in a trial top |
| `make handoff-trial-bad handoff-trial-layout-bad` | the spoiled cases of the trial, each of which must fail |
| `make handoff-trial-drivers` | the models timed with other clock drivers |
| `make handoff-trial-loop` | a scan chain joined through the trial top |
| `make pictures trial-pictures` | pictures of the builds and the trial top |
