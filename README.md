# Euskirchen-PSD

Euskirchen-PSD (`psd_top`) is the pillar scatter and BEV downsampling block
of the lidar perception NPU. It takes lidar pillars tile by tile on a 256-bit
AXI4-Stream, scatters them into four banks of ping-pong SRAM buffers, max-merges
pillars that land on the same cell, and sends each closed 16x16 tile out as an
8x8 grid of masked 2x2 maxima together with the tile's pillar index list. It
also carries the NPU mesh bus from west to east through exactly two register
stages. The block is one flat level in ASAP7 at 1.06 GHz with ten SRAM macros,
and a speed grade of it runs the core clock at 1.25 GHz. A spare-cell build
of the speed grade carries spare cells for changes in metal, and the
tile-number build is the first such change: it puts the tile number of each
index entry on the index stream's top byte.

![Placement of the tile-number build](runs/tile_number_spares.png)

Tile-number build (run 46, drawn the same from runs 48 and 50): standard cells
grey, SRAM macros dark, the ten spare clusters red and the 62 spares that
the metal-only ECO wired in blue (top centre, at the index stream
register).

The specification, ports and registers, design review, integration notes
and release notes are in [doc/specification.rst](doc/specification.rst),
[doc/interface.rst](doc/interface.rst),
[doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst) and
[doc/release_notes.rst](doc/release_notes.rst). The runs are listed in
[runs/README.rst](runs/README.rst), and which tool runs each step is given
in [tools/README.rst](tools/README.rst).

## Targets and results

Seven builds are signed off. The frozen build is the routed database of the
RTL frozen at commit 622a949, and the ECO build is that database after the
kit-update ECO. The recovery build lays out the same netlist again with hold
repair fixed at its causes, and the regrid build lays out the recovery build
again with a regular M9 supply grid. The speed grade is the regrid build's
recipe on a netlist synthesized for a core clock of 800 ps, with the regrid
build's abstract. The spare build is the speed grade with 369 spare cells
placed after its clock tree, and the tile-number build is a metal-only ECO
on it that changes no cell, place or base layer. Every build ends with a
stage that buffers the `scan_en` pin and holds it with delay cells for the
scan capture mode; the spare build does so with two of its own spares, in
metal alone. Release 1.6 (run 50, a clean checkout of commit 9de7f4e)
signed off all seven with the release bars in three modes, functional,
scan shift and scan capture, and simulated load, capture and unload on the
four builds that a top takes. Timing has extracted parasitics, 5% OCV
and the specification's uncertainty, with the updated kit's wire values in
all but the frozen build.

| Target | Specification | Frozen | ECO | Recovery | Regrid | Speed grade | Spare | Tile number |
|---|---|---|---|---|---|---|---|---|
| core_clk setup, SS | 943 ps (last three 800 ps), slack 0 or better | +164.3 ps | +158.3 ps | +121.9 ps | +119.8 ps | +62.0 ps | +97.0 ps | +57.8 ps (the new counter) |
| Worst setup of any clock, SS | 0 or better | +140.8 ps (mesh_clk) | +137.4 ps (mesh_clk) | +121.9 ps | +119.8 ps | +62.0 ps | +97.0 ps | +57.8 ps |
| Hold at FF and SS, all three modes | met with 8 ps uncertainty | +4.0, +17.3 ps | +5.4, +16.9 ps | +3.4, +19.2 ps | +4.4, +19.0 ps | +5.8, +20.4 ps | +5.3, +19.1 ps | +6.2, +19.1 ps |
| Scan capture at 100 MHz: setup at SS, FF | 0 or better, 300 ps uncertainty | +3,017, +3,765 ps | +2,986, +3,750 ps | +3,036, +3,761 ps | +3,039, +3,765 ps | +2,836, +3,694 ps | +2,844, +3,696 ps | +2,841, +3,697 ps |
| Worst `scan_en` path, hold at SS, FF | 0 or better, 8 ps uncertainty | +64.8, +16.6 ps | +69.0, +18.2 ps | +73.1, +18.9 ps | +60.3, +14.8 ps | +104.6, +33.3 ps | +96.7, +27.5 ps | +99.4, +28.5 ps |
| Load, capture and unload, 24 patterns | no mismatch, bad inputs fail | | | | pass | pass | pass | pass |
| Hold cells | the last five at most 2,000 and under 5 % | 7,081 (16.3 %) | 7,083 (16.3 %) | 1,135 (3.0 %) | 1,662 (4.37 %) | 1,335 (3.68 %) | 1,425 (3.91 %) | 1,426 (3.91 %), one a spare |
| Port budgets (register skew core, mesh) | 40, 45, 55, 50 % of period | met (9.9, 11.2 ps) | met (10.3, 11.3 ps) | met (9.9, 14.4 ps) | met (12.3, 15.2 ps) | met (10.0, 29.2 ps) | met (12.5, 27.3 ps) | met (12.6, 27.3 ps) |
| Clock slew, TT | 60 ps | 31.0 ps | 32.0 ps | 27.0 ps | 31.8 ps | 33.2 ps | 33.3 ps | 33.4 ps |
| Throughput (`ingress_excess_cycles`) | 0 or less | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Outline, 238.086 x 148.770 um | 35,420.0 to 35,420.1 um² | met | met | met | met | met | met | met |
| SLVT share | at most 28 % | 0.55 % | 0.55 % | 0.68 % | 0.72 % | 3.53 % | 2.22 % | 2.22 % |
| Static IR drop, VDD and VSS | 3 % | 1.38 %, 1.28 % | 1.44 %, 1.32 % | 1.78 %, 1.30 % | 1.05 %, 0.95 % | 1.07 %, 0.92 % | 1.04 %, 0.92 % | 1.04 %, 0.92 % |
| Signal layers, DRC, LVS | M1 to M7, 0, pass | met | met | met | met | met | met | met |
| Equivalence of routed to synthesized netlist and RTL | proved | proved | proved | proved | proved | proved | proved | proved, to the patched RTL |
| Bench, coverage, mutants | pass, 90 % lines and branches | pass, 100 %, 99.4 %, 30/30, 20/20 | same | same | same | same | same | patched bench: pass, 100 %, 99.4 %, 30/30, 20/20 |
| Cells added, removed, resized, moved by the ECO | 0 (tile number) | | | | | | | 0, 0, 0, 0; 62 spares, 95 nets |
| Power on the workload, TT | | 83.9 mW | 84.5 mW | 83.1 mW | 83.2 mW | 89.7 mW | 89.6 mW | 89.6 mW |

The capture rows count from the tester's edge with `scan_en` free; every
other path of the capture mode is also in the hold row. Figures that rest
on the SRAM macros are estimates, because their timing views are typical
only. The power figure counts the macros about twice (their own views and
the specification's 3.5 and 1.5 mW per macro), and the drop is computed at
that power with the supplies fed over every M9 pin shape, since no bump
plan is given. psd_top is the only level, so flat timing across a
hierarchy has nothing to judge.

## Which build a top takes

A top with a core clock of 943 ps (1.06 GHz) or slower takes the regrid
build, and a top with a core clock down to 800 ps (1.25 GHz) the speed
grade. A top that needs the tile number in `m_idx_tdata[31:24]` takes the
tile-number build, and one that wants spare cells for a later change in
metal the spare build; both run down to 800 ps. These four share one LEF
abstract byte for byte, so a top laid out for one takes another with its
floorplan, routing and supply unchanged and reads the other build's Liberty
models; a top that times the block flat or merges its GDS also takes that
build's netlist, parasitics, constraints and GDS. In the tile-number build
the eight top index bits are clocked outputs, where the other builds tie
them low. The regrid build's signal pins and outline are those of the
recovery and ECO builds. The ECO build stays the deliverable of the kit
update.

A top that uses the views keeps to the rules of the integration notes for
timing corners and derates (sections 3.2 and 12.2), clock pin drivers
(12.2 and 13.2), resets and the index byte (7, 12.2 and 15), scan capture
(8.1: one domain a capture, resets held, the `scan_en` window), the block
origin (12.5), the supply pattern and drop (5 and 5.2), and flat timing of
paths that return into the block (12.2).

## Current state

Release 1.6 is commit 9de7f4e (run 50,
[runs/16_capture.rst](runs/16_capture.rst)); the figures above are its
own, and later commits change documents and run records only. It adds the
scan capture mode to every build: its constraints, the scan enable stage,
the capture views of the hand-off and the load, capture and unload check.
Ahead of the scan enable stage, the layouts of the frozen, recovery and
regrid builds, the speed grade and the spare build are release 1.5's byte
for byte; the ECO and tile-number builds start from databases that hold
the stage's cells. The final layouts, views and figures equal those of
the working runs 48 and 49. Nothing stands in `signoff/pending`. The open items of the
builds that a top takes are these:

- In capture both resets are held, so no capture pattern covers the reset distribution; timed as synchronous inputs they would miss hold at the synchronizers' first stages by up to 9.2 ps.
- Exactly one domain may be pulsed in a capture cycle, a rule of the test controller that no check of the block enforces.
- Registers that load an SRAM's read data capture a word that no pattern sets.
- Spare flops are clocked by the nearest leaves of their cluster's clock, not left off the trees, since sign-off refuses a register without a clock.
- The clusters of banks 0 and 2 sit 20 to 38 um from their banks' registers, at the ends of full channels.
- The tile number takes the core reset at the root of its tree, which costs every core reset endpoint about 20 ps (all keep over 100 ps).
- The tile number's logic is mapped against `m_idx_tready` 120 ps later than its budget, a synthesis-only constraint file.
- The sign-off draw of mutants put none on the counter; seven hand-written mutants stand in.
- The input-port hold cells still depend on where the tree puts the port registers' branches; the mesh inputs take a hold cell besides the delay cell.
- The speed grade's SRAM lead is bounded at the tree stage on estimated wires; after routing it is read, not barred.
- The speed grade's mesh spread raised its mesh port register skew to 29.2 ps (bound 50 ps).
- The speed grade's models read APB input hold up to 4.70 ps pessimistic, 0.30 ps inside the trial's bar.
- In the regrid mesh columns the rails of one net hang on one stack each, the regrid stacks take 3.0 % of M3, 8.0 % of M5 and 5.0 % of M7 tracks, and the regrid drop assumes ideal feeds at all 94 M9 straps.
- The class tables' full paths come from the router's timer, which read the merge loop 9 ps worse than sign-off.
- The tree stage's mesh-buffer move stands in both tree scripts, and the SRAM clock lead depends on a tree-builder option.
- The model comparison takes one figure a pin and skips clock pulse width and period; the clock pin loads suit a strong driver only; the trial routing is light.
- In scan shift the resets reach some handshake outputs through the reset bypass.
- Counter bits above bit 19 are reached by no bench run, and the SRAM figures are estimates.

The open items of the frozen, ECO and recovery builds, and the history of
each release, are in [doc/release_notes.rst](doc/release_notes.rst).

## Use

The project needs `signoff`, OpenROAD, KLayout, Python 3 and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, besides the tools named in
[tools/README.rst](tools/README.rst). `build/` may be a link to scratch
space, and every stage depends on the content of its inputs, not their
dates. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | sign-off groups lock, design, bench, coverage and mutants of the frozen RTL and of the tile-number patch, the counter's own mutants, the unit bench, the four-state reset run, the flow through placement with the floorplan, cell, mesh and scan checks, the other checks on their bad inputs, equivalence of the placed netlist, and the early sign-off runs of every build, and the speed grade laid out to its final netlist with the load, capture and unload check and its bad inputs |
| `make signoff` | the seven builds to GDS, each with the project's checks and the whole sign-off run, and the load, capture and unload check of the four builds that a top takes |
| `make synth floorplan place cts route finish gds` | the frozen build stage by stage into `build/psd_top/` |
| `make kit eco` | the kit update into `build/kit/` and the ECO into `build/psd_top_eco/` |
| `make recovery` | the recovery build into `build/psd_top_recovery/` |
| `make regrid` | the regrid build into `build/psd_top_regrid/` |
| `make fast` | the speed grade into `build/psd_top_fast/` |
| `make spare` | the spare build into `build/psd_top_spare/` |
| `make tile-number-src tile-number` | the patched sources, and the tile-number ECO into `build/psd_top_tile_number/` |
| `make tile-bench tile-mutants` | the patched bench, and each hand-written mutant of the counter, which must fail it |
| `make check-masks check-masks-bad` | the masks that differ between the spare build and the ECO, and the comparison's bad cases |
| `make fast-start fast-paths` | the regrid layout timed at 800 ps, and the speed grade, by path class with the worst path of each class |
| `make check-hold check-hold-regrid check-hold-fast check-hold-spare check-hold-tile-number` | hold cells of the last five builds by cause, spares apart |
| `make check-grid check-grid-placed check-grid-fast` | the regrid and speed grade layouts against the grid plan |
| `make grid-estimate` | the grid plan's drop on the recovery placement |
| `make eco-start` | the frozen layout timed under the updated kit |
| `make handoff` | the views of every build into `handoff/` of its build folder, with the capture mode's models and constraints and the `scan_en` figures |
| `make scan-capture scan-capture-bad CAPTURE_NETLIST=...` | load, capture and unload on one netlist, and the check's two bad inputs |
| `make check-masks-spare` | the spare build's masks before and after its scan enable stage |
| `make handoff-trial` | the views tried in a trial top |
| `make handoff-trial-bad handoff-trial-layout-bad handoff-check-bad` | the spoiled cases of the trial and of the index bits' views, each of which must fail |
| `make handoff-trial-drivers` | the models timed with other clock drivers |
| `make handoff-trial-loop` | a scan chain joined through the trial top |
| `make pictures trial-pictures` | pictures of the builds and the trial top |
