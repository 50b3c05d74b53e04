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

![Placement of the compact build](runs/release19_compact_placed.png)

Compact build (run 78): standard cells grey, SRAM macros light, the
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

Nine builds are signed off, each laid out from the RTL of release 1.9.
The frozen build is its first layout under the installed kit, and the
ECO build that layout after the kit-update ECO. The regrid build lays
the same netlist out again under the updated kit with a regular M9
supply grid (the recovery build, with the ECO's grid, is in the release
notes). The speed grade is the regrid recipe at a core clock of 800 ps,
the spare build the speed grade with 369 spare cells, and the
tile-number build a metal-only ECO on it. The low-power build is the
regrid recipe on the RTL with 22 more clock gates, on the ten macro
clocks and on registers that seldom load, and the compact build its
netlist in a 224.208 x 140.130 um outline. Every build is signed off in
the functional, scan shift and scan capture modes. Timing has extracted
parasitics, 5% OCV and the specification's uncertainty.

| Target | Specification | Frozen | ECO | Regrid | Speed grade | Spare | Tile number | Low power | Compact |
|---|---|---|---|---|---|---|---|---|---|
| Worst setup, SS (ps) | 0 or better (low power, compact 25) | +160.1 | +157.0 | +140.3 | +62.7 | +67.6 | +57.7 | +138.0 | +112.2 |
| Hold at FF, SS, all modes (ps) | 0, 8 ps uncertainty | +5.2, +16.9 | +5.1, +18.1 | +4.6, +19.9 | +4.5, +8.1 | +4.5, +12.1 | +4.5, +12.1 | +3.7, +20.6 | +4.6, +18.3 |
| Capture setup at SS, FF (ps) | 0, 300 ps uncertainty | +2,828, +3,645 | +2,806, +3,633 | +2,690, +3,569 | +2,654, +3,597 | +2,615, +3,593 | +2,615, +3,593 | +3,030, +3,790 | +3,414, +3,949 |
| Port register skew, core, mesh (ps) | 47, 50 | 13.6, 10.6 | 13.8, 10.7 | 7.2, 14.1 | 11.8, 27.7 | 12.7, 28.1 | 12.7, 28.1 | 10.1, 14.7 | 18.0, 21.8 |
| Clock slew, TT | 60 ps | 28.3 | 28.8 | 32.2 | 30.6 | 32.6 | 32.6 | 31.0 | 30.2 |
| Static drop, VDD, VSS | 3 % | 1.46, 1.11 % | 1.52, 1.16 % | 0.89, 0.89 % | 0.91, 1.02 % | 0.95, 1.00 % | 0.95, 1.00 % | 0.86, 0.89 % | 1.10, 1.10 % |
| Power on the workload, TT | 80 mW (low power, compact) | 83.1 mW | 83.6 mW | 83.4 mW | 89.1 mW | 89.2 mW | 89.2 mW | 62.2 mW | 62.2 mW |
| Hold cells | at most 2,000, under 5 % (not frozen, ECO) | 6,822 | 6,824 | 1,383 (3.56 %) | 1,489 (4.10 %) | 1,472 (4.05 %) | 1,473 (4.06 %) | 1,707 (4.48 %) | 1,403 (3.80 %) |
| SLVT share | 28 % | 0.68 % | 0.68 % | 0.58 % | 2.36 % | 2.39 % | 2.39 % | 0.50 % | 0.38 % |

All figures are run 78's, on a clean checkout of commit 4a97064, and
the tile-number build's run 81's, after its mapping fix: hold is
the worst of the three modes, port skew the worst corner of the
functional mode, hold cells and SLVT share the project's checks. Load,
capture and unload passed with no mismatch on the six builds that a top
takes; outline (35,420 um², compact 31,418), layers M1 to M7, DRC, LVS,
throughput, equivalence, bench, coverage and mutants met in every build.
Figures that rest on the SRAM macros are estimates, because their timing
views are typical only. The power counts the macros twice, by their views and by
the specification's 3.5 and 1.5 mW each, and the drop is computed with
ideal feeds at the M9 pins.

## Which build a top takes

A top with a core clock of 943 ps to 4 ns takes the low-power build or the
regrid build, and one down to 800 ps the speed grade, the spare build or
the tile-number build (which puts the tile number in `m_idx_tdata[31:24]`).
These five share one LEF abstract byte for byte, so a top keeps its
floorplan, routing and supply and reads the other build's models, and
takes its netlist, parasitics, constraints and GDS where it times flat or
merges GDS. A top at 943 ps that wants the smaller area takes the compact
build, with its own outline, pin places, straps and views but the same
pin edges and order, budgets, clocks, resets and test modes. Every build
of release 1.9 has new views, and a top must settle `scan_en` 2.2 ns
before the capture edge and hold it 45 ps after it. The integration notes
give the rules for corners and derates, clock drivers, resets, scan
capture and the supply.

## Current state

Release 1.9 is commit c2b721f (runs 78, 79 and 81,
[runs/19_crossing.rst](runs/19_crossing.rst)). It mends the core register
crossing, so that a read across a core reset ends with `apb_pslverr` or
returns the snapshot taken before the reset, and every build was laid out
again from it. All nine builds gave SIGNOFF PASS with `--record` on a
clean checkout, the tile-number build after a fix of its spare mapping
(run 81). The release bars, which the sign-off command applies only in
a run of its own, passed on the regrid and tile-number builds with the
record (run 83) and were not run on the other seven. Later commits change
documents, run records, the record and `signoff/pending`. The trial top
took every build's views with every layout bar passed. Open or weak points of the builds that a top
takes:

- The trial found models more than 5 ps pessimistic at one pin each: `apb_psel` hold in functional mode in six builds (up to 7.3 ps) and `m_idx_tready` setup in shift mode in four (up to 16.3 ps), neither cause traced (run 79). Both read tighter than flat timing, never looser.
- `scan_en` must settle 2.2 ns before capture and hold 45 ps after (1.9 ns and 31 ps in release 1.8), since the new layouts' enable trees are deeper; only the compact build bounds its tree.
- The low-power and compact builds meet the power goal through the gated macro clocks, whose saving is as the macros' views count it; no silicon figure confirms it.
- The low-power patch is proved equal to the frozen RTL only with each added gate read as an enable, assuming a macro ignores an edge with its chip enable low (run 70).
- The locked bench bounds a core register access at 8 wait states, looser than the 6 that the interface document now gives at 4 ns; the crossing bench checks the holds, not the wait states.
- In capture both resets are held (untested reset distribution), one domain a capture cycle is a test-controller rule, and registers that load SRAM read data capture unset words.
- Spare flops are clocked by the nearest leaves; the tile number's mapping rests on a synthesis-only constraint file, and seven hand-written mutants stand in for the sign-off draw.
- Input-port hold cells depend on the tree; the drop assumes ideal feeds.

The details, and the open items of the frozen, ECO and recovery builds,
are in [doc/release_notes.rst](doc/release_notes.rst).

## Use

The project needs `signoff`, OpenROAD, KLayout, Python 3 and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, besides the tools named in
[tools/README.rst](tools/README.rst). `build/` may be a link to scratch
space, and every stage depends on the content of its inputs and the
settings its recipe gives it, not their dates. The test command is
`make ci`.

| Command | What it does |
|---|---|
| `make ci` | sign-off groups lock, design, bench, coverage and mutants of the frozen RTL and both patched copies, the early run of every build, the flow through placement with its checks, equivalence of the placed netlist, the unit and crossing benches, four-state, scan shift, capture, lockstep and counter-mutant runs, and every check on its bad inputs |
| `make signoff` | the nine builds to GDS, each with its checks and the whole sign-off run |
| `make synth place cts route finish gds` | the frozen build stage by stage into `build/psd_top/` |
| `make kit eco recovery regrid fast spare` | the kit update and those builds into `build/psd_top_*/` |
| `make tile-number-src tile-number tile-bench tile-mutants` | the tile-number ECO, its bench and the counter's mutants |
| `make lowpower-src lowpower lowpower-checks` | the low-power build and its checks |
| `make lowpower-lockstep lowpower-lockstep-bad` | frozen and patched RTL in lockstep, and its bad case |
| `make compact compact-checks compact-figures` | the compact build, its checks and its figures by region |
| `make crossing-bench crossing-bench-bad` | the register crossing's holds across resets, and its two bad cases |
| `make equivalence-lowpower-gates` | the low-power netlist, gates read as enables, against the frozen RTL |
| `make handoff handoff-trial` | the views of every build, tried in a trial top |
| `make pictures trial-pictures` | pictures of the builds and the trial top |

Further checks, their bad cases and the hand-off's spoiled cases are
targets of the [Makefile](Makefile), named in the run records.
