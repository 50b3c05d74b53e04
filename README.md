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
tile-number build is the first such change, and a low-power build with
clock-gated macros drops in for the 1.06 GHz build.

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

Eight builds are signed off. The frozen build is the RTL frozen at commit
622a949, and the ECO build is its layout after the kit-update ECO. The
regrid build lays the same netlist out again under the updated kit with a
regular M9 supply grid (the recovery build before it, with the ECO's
grid, is in the release notes). The speed grade is the regrid recipe at a
core clock of 800 ps, the spare build the speed grade with 369 spare
cells, and the tile-number build a metal-only ECO on it. The low-power
build is the regrid recipe on the RTL with 22 more clock gates, on the
ten macro clocks and on registers that seldom load. Every build is signed
off in the functional, scan shift and scan capture modes. Timing has
extracted parasitics, 5% OCV and the specification's uncertainty.

| Target | Specification | Frozen | ECO | Regrid | Speed grade | Spare | Tile number | Low power |
|---|---|---|---|---|---|---|---|---|
| Worst setup, SS (ps) | 0 or better (low power 25) | +140.8 | +137.4 | +119.8 | +62.0 | +97.0 | +57.8 | +93.3 |
| Hold at FF, SS, all modes (ps) | 0, 8 ps uncertainty | +4.0, +17.3 | +5.4, +16.9 | +4.4, +19.0 | +5.8, +20.4 | +5.3, +19.1 | +6.2, +19.1 | +5.4, +13.2 |
| Capture setup at SS, FF (ps) | 0, 300 ps uncertainty | +3,017, +3,765 | +2,986, +3,750 | +3,039, +3,765 | +2,836, +3,694 | +2,844, +3,696 | +2,841, +3,697 | +2,972, +3,707 |
| Load, capture, unload | no mismatch | | | pass | pass | pass | pass | pass |
| Hold cells | at most 2,000, under 5 % (not frozen, ECO) | 7,081 | 7,083 | 1,662 | 1,335 | 1,425 | 1,426 | 1,881 (4.84 %) |
| Port register skew, core, mesh (ps) | 47, 50 | 9.9, 11.2 | 10.3, 11.3 | 12.3, 15.2 | 10.0, 29.2 | 12.5, 27.3 | 12.6, 27.3 | 11.2, 22.5 |
| Clock slew, TT | 60 ps | 31.0 | 32.0 | 31.8 | 33.2 | 33.3 | 33.4 | 29.0 |
| SLVT share | 28 % | 0.55 % | 0.55 % | 0.72 % | 3.53 % | 2.22 % | 2.22 % | 0.52 % |
| Static drop, VDD, VSS | 3 % | 1.38, 1.28 % | 1.44, 1.32 % | 1.05, 0.95 % | 1.07, 0.92 % | 1.04, 0.92 % | 1.04, 0.92 % | 1.14, 0.88 % |
| Outline, layers, DRC, LVS, throughput | 35,420 um², M1-M7, 0, pass, 0 | met | met | met | met | met | met | met |
| Equivalence, bench, coverage, mutants | proved, pass, 90 % | met | met | met | met | met | met (patched RTL) | met (patched RTL) |
| Power on the workload, TT | 80 mW (low power) | 83.9 mW | 84.5 mW | 83.2 mW | 89.7 mW | 89.6 mW | 89.6 mW | 63.7 mW |

The figures of the first six builds are release 1.6's (run 50) and those
of the low-power build runs 60 and 61's, equal in run 63. Figures that rest on the SRAM macros are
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
merges GDS. The integration notes give the rules for corners and derates,
clock drivers, resets, scan capture and the supply.

## Current state

Release 1.7 is commit 32d50b0 (runs 63 and 64, [runs/17_power.rst](runs/17_power.rst)):
all eight builds signed off with the release bars on a clean checkout,
and the trial top took every build's views. The
seven earlier builds are equal to a rebuild of release 1.6 in every
netlist, database, DEF and SPEF, and in their views but for dates; their
figures above are release 1.6's. The low-power build's are runs 60 and
61's, equal in run 63. Later commits change documents and run records,
give one target a second name and add a probe of the model writer.
Nothing stands in
`signoff/pending`. Open or weak points of the builds that a top takes:

- The low-power build meets its power goal through the gated macro clocks, whose saving is as the macros' views count it (1.345 pJ an edge, enabled or not); without them it draws 81.6 mW (run 58). No silicon figure confirms the saving.
- The equivalence checker finds the low-power netlist different from the frozen RTL at the ten macro clock pins, so the patch is not proved equal to the frozen RTL; a lockstep simulation of both RTL copies over the twelve bench runs stands in.
- The mesh span's power moves by up to 1 mW between layouts of one recipe.
- The low-power build's scan shift models read `m_idx_tready` setup 8.6 to 14.8 ps pessimistic against flat timing, over the trial's bar of 5 ps (69 of 72 comparisons pass, run 64). The model writer of the layout tool causes it: with one off-path flop's scan enable held at 1, the arc moves by as much while no timed path moves (`make handoff-model-probe`, run 65).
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
| `make signoff` | the eight builds to GDS, each with its checks and the whole sign-off run |
| `make synth place cts route finish gds` | the frozen build stage by stage into `build/psd_top/` |
| `make kit eco recovery regrid fast spare` | the kit update and those builds into `build/psd_top_*/` |
| `make tile-number-src tile-number tile-bench tile-mutants` | the tile-number ECO, its bench and the counter's mutants |
| `make lowpower-src lowpower lowpower-checks` | the low-power build and its checks |
| `make lowpower-lockstep lowpower-lockstep-bad` | frozen and patched RTL in lockstep, and its bad case |
| `make lowpower-power-table` | the power table from the low-power sign-off run |
| `make handoff handoff-trial` | the views of every build, tried in a trial top |
| `make pictures trial-pictures` | pictures of the builds and the trial top |

Further checks, their bad cases and the hand-off's spoiled cases are
targets of the [Makefile](Makefile), named in the run records.
