# Euskirchen-PSD

Euskirchen-PSD (`psd_top`) is the pillar scatter and BEV downsampling block
of the lidar perception NPU. It takes lidar pillars tile by tile on a 256-bit
AXI4-Stream, scatters them into four banks of ping-pong SRAM buffers, max-merges
pillars that land on the same cell, and sends each closed 16x16 tile out as an
8x8 grid of masked 2x2 maxima together with the tile's pillar index list. It
also carries the NPU mesh bus from west to east through exactly two register
stages. The block is one flat level in ASAP7 at 1.06 GHz with ten SRAM macros,
and a speed grade of it runs the core clock at 1.25 GHz. A spare-cell build
of the speed grade carries spare cells for changes in metal, the
tile-number build is the first such change, a low-power build with
clock-gated macros drops in for the 1.06 GHz build, and a compact build
lays the low-power netlist out in an outline 11 % smaller.

![Placement of the compact build](runs/compact_placed.png)

Compact build (run 69): standard cells grey, SRAM macros light, the
list macros in the narrow center column, the mesh fences at the west and
east edges.

The specification, ports and registers, design review, integration notes
and release notes are in [doc/specification.rst](doc/specification.rst),
[doc/interface.rst](doc/interface.rst),
[doc/design_review.rst](doc/design_review.rst),
[doc/integration.rst](doc/integration.rst) and
[doc/release_notes.rst](doc/release_notes.rst). The runs are listed in
[runs/README.rst](runs/README.rst), and which tool runs each step is given
in [tools/README.rst](tools/README.rst).

## Targets and results

Nine builds are signed off. The frozen build is the RTL frozen at commit
622a949, and the ECO build is its layout after the kit-update ECO. The
regrid build lays the same netlist out again under the updated kit with a
regular M9 supply grid (the recovery build before it, with the ECO's
grid, is in the release notes). The speed grade is the regrid recipe at a
core clock of 800 ps, the spare build the speed grade with 369 spare
cells, and the tile-number build a metal-only ECO on it. The low-power
build is the regrid recipe on the RTL with 22 more clock gates, on the
ten macro clocks and on registers that seldom load, and the compact build
its netlist in a 224.208 x 140.130 um outline. Every build is signed
off in the functional, scan shift and scan capture modes. Timing has
extracted parasitics, 5% OCV and the specification's uncertainty.

| Target | Specification | Frozen | ECO | Regrid | Speed grade | Spare | Tile number | Low power | Compact |
|---|---|---|---|---|---|---|---|---|---|
| Worst setup, SS (ps) | 0 or better (low power, compact 25) | +140.8 | +137.4 | +119.8 | +62.0 | +97.0 | +57.8 | +93.3 | +155.7 |
| Hold at FF, SS, all modes (ps) | 0, 8 ps uncertainty | +4.0, +17.3 | +5.4, +16.9 | +4.4, +19.0 | +5.8, +20.4 | +5.3, +19.1 | +6.2, +19.1 | +5.4, +13.2 | +5.5, +21.1 |
| Capture setup at SS, FF (ps) | 0, 300 ps uncertainty | +3,017, +3,765 | +2,986, +3,750 | +3,039, +3,765 | +2,836, +3,694 | +2,844, +3,696 | +2,841, +3,697 | +2,972, +3,707 | +3,121, +3,741 |
| Load, capture, unload | no mismatch | | | pass | pass | pass | pass | pass | pass |
| Hold cells | at most 2,000, under 5 % (not frozen, ECO) | 7,081 | 7,083 | 1,662 | 1,335 | 1,425 | 1,426 | 1,881 (4.84 %) | 1,519 (4.02 %) |
| Port register skew, core, mesh (ps) | 47, 50 | 9.9, 11.2 | 10.3, 11.3 | 12.3, 15.2 | 10.0, 29.2 | 12.5, 27.3 | 12.6, 27.3 | 11.2, 22.5 | 12.5, 9.5 |
| Clock slew, TT | 60 ps | 31.0 | 32.0 | 31.8 | 33.2 | 33.3 | 33.4 | 29.0 | 30.7 |
| SLVT share | 28 % | 0.55 % | 0.55 % | 0.72 % | 3.53 % | 2.22 % | 2.22 % | 0.52 % | 1.42 % |
| Static drop, VDD, VSS | 3 % | 1.38, 1.28 % | 1.44, 1.32 % | 1.05, 0.95 % | 1.07, 0.92 % | 1.04, 0.92 % | 1.04, 0.92 % | 1.14, 0.88 % | 1.19, 1.51 % |
| Outline, layers, DRC, LVS, throughput | 35,420 um² (compact 31,500), M1-M7, 0, pass, 0 | met | met | met | met | met | met | met | 31,418 um², met |
| Equivalence, bench, coverage, mutants | proved, pass, 90 % | met | met | met | met | met | met (patched RTL) | met (patched RTL) | met (patched RTL) |
| Power on the workload, TT | 80 mW (low power, compact) | 83.9 mW | 84.5 mW | 83.2 mW | 89.7 mW | 89.6 mW | 89.6 mW | 63.7 mW | 63.3 mW |

The figures of the first six builds are release 1.6's (run 50), those
of the low-power build runs 60 and 61's, equal in run 63, and those of
the compact build run 69's. Figures that rest on the SRAM macros are
estimates, because their timing views are typical only. The power counts
the macros twice, by their views and by the specification's 3.5 and
1.5 mW each, and the drop is computed with ideal feeds at the M9 pins.

## Which build a top takes

A top with a core clock of 943 ps takes the low-power build or the regrid
build, and one down to 800 ps the speed grade, the spare build or the
tile-number build (which puts the tile number in `m_idx_tdata[31:24]`).
These five share one LEF abstract byte for byte, so a top keeps its
floorplan, routing and supply and reads the other build's models, and
takes its netlist, parasitics, constraints and GDS where it times flat or
merges GDS. A top at 943 ps that wants the smaller area takes the compact
build, with its own outline, pin places, straps and views but the same
pin edges and order, budgets, clocks, resets and test modes. The
integration notes give the rules for corners and derates, clock drivers,
resets, scan capture and the supply.

## Current state

Release 1.8 is commit 26dd737 (runs 72 and 73, [runs/18_compact.rst](runs/18_compact.rst)):
all nine builds signed off with the release bars on a clean checkout,
and the trial top took every build's views, all but the low-power shift
models' `m_idx_tready` within its bars. The eight earlier builds equal a
rebuild of release 1.7 (run 66) in every netlist, database, DEF and SPEF,
and in their views but for dates. Later commits change documents.
One miss stands in `signoff/pending`, the low-power shift models (below).
Open or weak points of the builds that a top takes:

- The low-power and compact builds meet the power goal through the gated macro clocks, whose saving is as the macros' views count it (1.345 pJ an edge); without them the low-power build draws 81.6 mW (run 58). No silicon figure confirms the saving.
- The patch is proved equal to the frozen RTL only with each added gate read as an enable, on the assumption that a macro ignores an edge with its chip enable low, as its model does (run 70).
- The low-power build's scan shift models read `m_idx_tready` setup 8.6 to 14.8 ps pessimistic against flat timing, over the trial's bar of 5 ps (run 64), from the layout tool's model writer (run 65). The compact build's models show no such fault (run 69).
- The compact build keeps its `scan_en` settle time (1,651 ps) through a bounded repair of its tree and a second slew pass; its SRAM lead at FF is 25.5 ps, and 364 hold cells stem from skew between gated branches.
- The mesh span's power moves by up to 1 mW between layouts of one recipe.
- In capture both resets are held (untested reset distribution), one domain a capture cycle is a test-controller rule, and registers that load SRAM read data capture unset words.
- Spare flops are clocked by the nearest leaves; the bank 0 and 2 spare clusters sit 20 to 38 um from their registers.
- The tile number takes the core reset at its tree's root, its mapping rests on a synthesis-only constraint file, and seven hand-written mutants stand in for the sign-off draw.
- Input-port hold cells depend on the tree; the speed grade's SRAM lead is read, not barred, after routing, and its mesh port skew is 29.2 ps.
- Model pessimism up to 4.70 ps on APB input hold, regrid stacks and ideal drop feeds, light trial routing, the shift-mode reset bypass, counter bits above bit 19 and the SRAM estimates.

The details, and the open items of the frozen, ECO and recovery builds,
are in [doc/release_notes.rst](doc/release_notes.rst).

## Use

The project needs `signoff`, OpenROAD, KLayout, Python 3 and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, besides the tools named in
[tools/README.rst](tools/README.rst). `build/` may be a link to scratch
space, and every stage depends on the content of its inputs, not their
dates. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | sign-off groups lock, design, bench, coverage and mutants of the frozen RTL and both patched copies, the early run of every build, the flow through placement with its checks, equivalence of the placed netlist, the unit bench, four-state, scan shift, capture, lockstep and counter-mutant runs, and every check on its bad inputs |
| `make signoff` | the nine builds to GDS, each with its checks and the whole sign-off run |
| `make synth place cts route finish gds` | the frozen build stage by stage into `build/psd_top/` |
| `make kit eco recovery regrid fast spare` | the kit update and those builds into `build/psd_top_*/` |
| `make tile-number-src tile-number tile-bench tile-mutants` | the tile-number ECO, its bench and the counter's mutants |
| `make lowpower-src lowpower lowpower-checks` | the low-power build and its checks |
| `make lowpower-lockstep lowpower-lockstep-bad` | frozen and patched RTL in lockstep, and its bad case |
| `make compact compact-checks compact-figures` | the compact build, its checks and its figures by region |
| `make equivalence-lowpower-gates` | the low-power netlist, gates read as enables, against the frozen RTL |
| `make lowpower-power-table` | the power table from the low-power sign-off run |
| `make handoff handoff-trial` | the views of every build, tried in a trial top |
| `make pictures trial-pictures` | pictures of the builds and the trial top |

Further checks, their bad cases and the hand-off's spoiled cases are
targets of the [Makefile](Makefile), named in the run records.
