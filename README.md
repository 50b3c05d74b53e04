# Euskirchen-PSD

Euskirchen-PSD (`psd_top`) is the pillar scatter and BEV downsampling block
of the lidar perception NPU. It takes lidar pillars tile by tile on a 256-bit
AXI4-Stream, scatters them into four banks of ping-pong SRAM buffers, max-merges
pillars that land on the same cell, and sends each closed 16x16 tile out as an
8x8 grid of masked 2x2 maxima together with the tile's pillar index list. It
also carries the NPU mesh bus from west to east through exactly two register
stages. The block is one flat level in ASAP7 at 1.06 GHz with ten SRAM macros.

![Routed psd_top, frozen build](runs/routed.png)

![The regrid build in the trial top, whose M9 supply continues the block's regular pattern](runs/regrid_trial_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review of the plan is in [doc/design_review.rst](doc/design_review.rst), and
the integration notes with the hand-off views are in
[doc/integration.rst](doc/integration.rst). Which tool runs each step is
given in [tools/README.rst](tools/README.rst).

## Targets and results

Four builds are signed off. The frozen build is the routed database of the
frozen RTL, and the ECO build is that database after the kit-update ECO;
both come from release 1.0. The recovery build lays out the same netlist
again under the updated kit, with hold repair fixed at its causes, and fits
the ECO build's abstract, so that a top can take it in place of the ECO
build. The regrid build is the recovery build laid out again from its
floorplan with a regular supply grid of 47 VDD and 47 VSS M9 straps
(specification, sections 9.1 and 14); its signal pins are the recovery
build's. Run 34 is `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 3ac053f, which rebuilt and signed off all four
([runs/13_regrid.rst](runs/13_regrid.rst)). The frozen, ECO and recovery
builds of run 34 are equal byte for byte to those of runs 13, 25, 26 and
28, so their figures below are quoted from run 13 (frozen, ECO) and run 25
(recovery) as before, and run 34 gave every one of them again. Timing is at
the corner named, with extracted parasitics, 5% OCV and the specification's
uncertainty; the ECO, recovery and regrid builds are timed with the updated
kit's wire values.

| Target | Specification | Frozen build (run 13) | ECO build (run 13) | Recovery build (run 25) | Regrid build (run 34) |
|---|---|---|---|---|---|
| core_clk setup, SS | 943 ps, slack 0 or better | +164.3 ps (m_bev_tready to the egress clock gate) | +158.3 ps (same path) | +121.9 ps (m_idx_tready to the index FIFO count) | +119.8 ps (same path as recovery) |
| Worst setup of any clock, SS | 0 or better | +140.8 ps (mesh_clk output) | +137.4 ps (mesh_clk output) | +121.9 ps (core_clk) | +119.8 ps (core_clk) |
| Hold, SS and FF, both modes | 8 ps uncertainty, met | +4.0 ps at FF, +17.3 ps at SS | +5.4 ps at FF, +16.9 ps at SS | +3.4 ps at FF, +19.2 ps at SS | +4.4 ps at FF, +19.0 ps at SS |
| Hold cells | recovery and regrid: at most 2,000 and under 5 % of standard cells | 7,081 (16.3 %) | 7,083 (16.3 %) | 1,135 (3.0 %) | 1,662 (4.37 %) |
| Port budgets | 40, 45, 55, 50 % of period | met; port register skew 9.9 ps (core), 11.2 ps (mesh) | met; 10.3 ps (core), 11.3 ps (mesh) | met; 9.9 ps (core), 16.9 ps (mesh) | met; 12.3 ps (core), 15.3 ps (mesh) |
| Clock slew at TT | 60 ps | 31.0 ps | 32.0 ps | 27.0 ps | 31.8 ps |
| Throughput | `ingress_excess_cycles` <= 0 | 0 (bench workload run) | 0 | 0 | 0 |
| Outline | 238.086 x 148.770 um, 35,420.0 to 35,420.1 um² | 35,420.05 um² | 35,420.05 um² | 35,420.05 um², floorplan of the ECO build | 35,420.05 um², floorplan of the recovery build |
| Starting utilization, aspect | 51 %, 1.6:1 | 51.0 %, 1.600:1 | unchanged | unchanged | unchanged |
| Placed instances | planned about 37,500 | 48,546 (43,417 cells, 5,129 taps) | 48,548 | 42,697 (37,568 cells, 5,129 taps) | 43,157 (38,028 cells, 5,129 taps) |
| SLVT share | at most 28 % | 0.55 % | 0.55 % | 0.68 % | 0.72 % |
| Banned by the kit update | none after the ECO | 0 | 0 | 0 | 0 |
| Cells changed by the ECO | at most 10 % | | 2 of 43,417 (0.005 %) | | |
| Static IR drop per rail | 3 %; regrid: below the frozen build's | 1.38 % VDD, 1.28 % VSS | 1.44 % VDD, 1.32 % VSS | 1.78 % VDD, 1.30 % VSS | 1.05 % VDD, 0.95 % VSS (7.33 and 6.65 mV) |
| M9 supply straps | regrid: one pitch, as many VDD as VSS | 26 VDD and 2 pieces, 28 VSS | same | same | 47 VDD, 47 VSS at 5.04 um, grid check passed |
| Signal layers | M1 to M7, power M8 and M9 | no net above M7 | no net above M7 | no net above M7 | no net above M7 |
| Router rules, DRC, LVS | clean | 0, 0 beyond the stock markers, pass | 0, 0 beyond the stock markers, pass | 0, 0 beyond the stock markers, pass | 0, 0 beyond the stock markers, pass |
| Equivalence of the routed netlist | proved | to the synthesized netlist and the RTL | likewise | likewise | likewise |
| Bench, coverage, mutants | pass, 90 % lines and branches | pass; 100 % lines, 99.4 % branches; 30/30 and 20/20 | same bench | same bench | same bench |
| Power on the workload, TT | | 83.9 mW | 84.5 mW | 83.1 mW | 83.2 mW |

The power figure counts the standard cells (22.8 mW in the frozen build,
22.0 mW in the recovery build), the macros' own timing views (30.1 mW) and
the specification's 3.5 and 1.5 mW per macro added on top (31.0 mW), so the
macros are counted about twice. The drop is computed at that power, with the
supplies fed over every M9 pin shape, since no bump plan is given. Figures
that rest on the SRAM macros are estimates: their timing views are typical
only (derated 10% at sign-off). psd_top is the only level, so flat timing
across a hierarchy has nothing to judge, and the sign-off check of levels is
not applicable. The specification (sections 13.7 and 14.1) gives the
recovery and regrid builds' hold cells by cause, cell area and power
against the earlier builds.

## Hold repair before and after

The following table compares the recovery and regrid builds with the two
builds of release 1.0 (runs 13, 25 and 34). Hold cells and standard cells
are counted on the final layout by `scripts/check_hold.py`; power is that of
the workload at TT without the macros.

| Figure | Frozen (run 13) | ECO (run 13) | Recovery (run 25) | Regrid (run 34) |
|---|---|---|---|---|
| Hold cells, all | 7,081 (16.3 %) | 7,083 (16.3 %) | 1,135 (3.0 %) | 1,662 (4.37 %) |
| from input ports | 2,972 | 2,972 | 1,045 | 1,544 |
| on scan hops | 3,281 | 3,283 | 0 | 0 |
| on internal paths | 827 | 827 | 90 | 118 |
| to output ports | 1 | 1 | 0 | 0 |
| Hold cell area | 582.7 um² | 582.8 um² | 102.4 um² | 142.4 um² |
| Standard cells, area | 43,417, 6,440.6 um² | 43,419, 6,440.8 um² | 37,568, 5,953.5 um² | 38,028, 5,979.3 um² |
| Setup WNS at SS, FF | +140.8 ps, +271.1 ps | +137.4 ps, +268.8 ps | +121.9 ps, +270.8 ps | +119.8 ps, +269.2 ps |
| Hold WNS at SS, FF (both modes) | +17.3 ps, +4.0 ps | +16.9 ps, +5.4 ps | +19.2 ps, +3.4 ps | +19.0 ps, +4.4 ps |
| Clock slew at TT | 31.0 ps | 32.0 ps | 27.0 ps | 31.8 ps |
| Static drop, VDD and VSS | 1.38 %, 1.28 % | 1.44 %, 1.32 % | 1.78 %, 1.30 % | 1.05 %, 0.95 % |

## Hand-off

`make handoff` writes the views of each build into `handoff/` of its build
folder: GDS, LEF abstract, routed netlist, the parasitics that sign-off
extracts (one file serves SS, TT and FF, whose extractions are equal), a
Liberty model and a stand-alone SDC for each mode (functional and scan
shift) and corner. `make handoff-trial` then uses every view as chip
integration would, in a trial top kept in `tests/cases/`
([doc/integration.rst](doc/integration.rst), sections 12 and 13):

- Each build's models were timed against the routed netlist with its
  parasitics in the same top, at every pin, corner and mode: 18 comparisons
  of 3,510 checks each, 72 in all. The model was at most 0.66 ps
  optimistic (bar 1 ps) and at most 3.19 ps pessimistic (bar 5 ps), in
  run 34.
- The abstract was placed, supplied on M8 and M9 and routed to: 1,772 of
  1,772 nets routed and pins reached, no overflow, no router or rule
  violation, no top wire on M1 to M7 over the block. For the frozen, ECO and
  recovery builds the top's supply is drawn over each pin shape and joins
  all 28 M9 pin shapes, 82 M8 straps and every M8 landing of each net; for
  the regrid build it is one regular pattern measured from the abstract and
  joins all 47 M9 pin shapes of each net.
- The abstract agreed with the GDS in its outline and every pin rectangle.
  The regrid build's supply pins, its M9 straps only, are compared with the
  GDS as strictly as its signal pins, and its 1,772 signal pins are equal to
  the recovery build's, rectangle for rectangle.

A top planned now should take the regrid build. Its signal pins, ports and
outline are those of the recovery and ECO builds, so a top's signal routing
stays as it is; its supply pins form one pattern that a top grid continues
without a shape-by-shape plan; and it leaves the top the most of the drop
budget (11.57 mV of VDD and 12.25 mV of VSS, against 6.41 and 9.83 mV for
the recovery build). The ECO build stays the deliverable of the kit update.

A top that uses the views must:

- time one corner a session with that corner's model and SDC, hold the
  model cell at a derate of 1.0 and apply no check derate, since every arc
  holds the block's 5% derates;
- drive each clock pin with a `BUFx12f_ASAP7_75t_L` or stronger, with at
  most 60 ohm and 12 fF of wire, or keep the extra margin measured for other
  drivers (2.0 ps for BUFx8, 5.3 ps for BUFx4, at SS, on the recovery build);
- treat both resets as asynchronous, within the budgets of integration
  notes section 7, and read `m_idx_tdata[31:24]` as constant 0;
- place the block's origin on a multiple of 0.96 um from its M4 to M9
  tracks;
- for the regrid build, continue its M9 pattern (1.2 um straps 2.52 um
  apart from centre to centre, VDD and VSS in turn, the first VDD strap's
  west edge 1.44 um from the block's west edge) and run no M8 over the
  block, whose M8 straps are obstructions; for the other builds, join the
  M9 and M8 supply pin shapes as drawn (26 full VDD straps and two narrow
  pieces, 28 VSS straps);
- keep its own supply drop within what the block leaves (integration notes,
  section 5);
- time flat any path that leaves the block and returns into it, which the
  model reads pessimistically.

## Release 1.3

Release 1.3 is commit 3ac053f. Run 34 is `make signoff
SIGNOFF_FLAGS=--release`, `make handoff`, `make handoff-trial` with its
spoiled cases, the grid checks and the drop estimate on a clean checkout of
it ([runs/13_regrid.rst](runs/13_regrid.rst)). It gave SIGNOFF PASS for the
four configurations with the release bars. The frozen, ECO and recovery
builds are equal byte for byte to those of run 28 (release 1.2) in their
synthesized netlists, routed and final databases, DEF, netlists and SPEF,
their GDS files differ only in their dates, every sign-off figure but the
bench's simulation time is equal, and their views and trial results are
unchanged. Later commits add the grid script's spoiled cases (whose
layout of the regrid build is equal to run 34's) and change documents and
run records.

Release 1.3 adds the regrid build. Its grid was planned in the
specification (section 9.1) from the recovery build's own drop and current
tables and an estimate on its placement (run 30), and reviewed before the
build by a reviewer outside the plan (R61 to R66 of the design review). Its
first layout (run 31) left 46 supply-via faults where straps overhang a
macro's edge, which the review also found; the macros then lost their M8
straps, and the pin-escape keep-outs were blocked while the grid is drawn.
`scripts/check_grid.py` holds the grid to the plan on the placed and final
layouts, the grid script stops when what it drew differs from the plan, and
both are seen to fail on bad inputs, the recovery build's grid among them.
Its drop fell from 12.49 to 7.33 mV on VDD and from 9.07 to 6.65 mV on VSS,
below the frozen build's 9.68 and 8.93 mV. Nothing stands in
`signoff/pending`.

Open and weak points of release 1.3:

- The regrid build's hold cells rose to 1,662 (4.37 %) from the recovery
  build's 1,135, nearly all at input ports, within the target of 2,000 and
  5 %; its core clock tree came out 9.6 ps later at SS in the tree stage.
  The cause was not traced further.
- In the regrid build's mesh columns the rails of one net hang on one stack
  each (VSS in the west, VDD in the east), since two straps of each net do
  not fit in the 5.78 um rows at the plan's pitch. Stacks of two cuts, which
  gave 6.03 mV in the estimate, were not tried in a layout.
- The stacks take 3.0 % of M3, 8.0 % of M5 and 5.0 % of M7 tracks across
  the core (run 31), about twice the recovery build's.
- The regrid build's drop was solved with ideal feeds at all 94 M9 straps;
  a top that feeds only some adds a drop that was not solved.
- Carried over from release 1.2: the switching of `scan_en` is timed in no
  mode; the comparison takes one figure a pin over all clocks, and pulse
  width and period at the clock pins were not compared; paths that leave
  the block and return through the top read pessimistic with the models
  (up to 32.6 ps at SS, run 29); the clock pin loads suit a strong driver
  only; the trial's routing is light, and the top's own drop and a merged
  top GDS were not checked; the recovery build's VDD drop is 1.78 % with
  its cause known, and the frozen, ECO and recovery builds keep the
  irregular grid; hold at FF is met by 3.4 ps in the recovery build with the
  kit's delay cells; the SRAM clock lead depends on a tree-builder option;
  in scan shift mode the resets reach some handshake outputs through the
  reset bypass; counter bits above bit 19 are reached by no bench run; the
  SRAM figures are estimates.

## Release 1.2

Release 1.2 is commit 7515a27. Run 28 is `make signoff
SIGNOFF_FLAGS=--release`, `make handoff` and `make handoff-trial` with its
spoiled cases on a clean checkout of it ([runs/12_release.rst](runs/12_release.rst)).
It gave SIGNOFF PASS for the three configurations with every figure of
release 1.1, and the synthesized netlists, routed and final databases, DEF,
netlists and SPEF of all three builds are equal byte for byte to those of a
clean build of release 1.1 (the GDS files differ only in their dates). Later
commits add the timing of a scan chain joined through the top (run 29, on
the builds of run 28) and change documents and run records.

Release 1.2 changes how the views are written, not the builds: models for
both modes at every corner with the block's derates in every arc, effective
clock pin loads, no arcs on the asynchronous resets and the constant index
byte as a function; stand-alone constraints for each corner; sign-off's
parasitics. The plan of the trial was reviewed by a reviewer outside it (R47 to R58 of
the design review, with R59 and R60 for two points of the block itself),
and the recovery build's drop rise was traced to the east edge, where each rail reaches the last VDD strap through one via stack
and the recovery clock tree put more mesh clock buffers on one rail
(integration notes, section 5.1). Nothing stands in `signoff/pending`.

Open and weak points of release 1.2:

- The switching of `scan_en` is timed in no mode, and capture at the
  functional clock rates is not constrained.
- The comparison takes one figure a pin over all clocks, and pulse width and
  period at the clock pins were not compared.
- Paths that leave the block and return through the top read pessimistic
  with the models (18.9 ps at FF and 32.6 ps at SS for a scan chain joined
  through a top buffer, run 29).
- The clock pin loads suit a strong driver only (see above).
- The trial's routing is light and bends only the APB bus and four scan
  nets; the top's own drop and the rules of a merged top GDS were not
  checked.
- The recovery build's VDD drop is 1.78 % (of 0.70 V), with its cause known
  and not repaired, since a repair changes a signed-off layout.
- Carried over from release 1.1: hold at FF is met by 3.4 ps in the
  recovery build, which uses the kit's delay cells; the SRAM clock lead
  depends on a tree-builder option; in scan shift mode the resets reach some
  handshake outputs through the reset bypass; counter bits above bit 19 are
  reached by no bench run; the SRAM figures are estimates; every build has
  26 full VDD straps on M9 against 28 for VSS.

## Release 1.1

Release 1.1 is commit 7bb7280. Run 26 is `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of it: it rebuilt the three
builds from the RTL, passed the project's own checks on each, and gave
SIGNOFF PASS for the three configurations with the release bars, with every
figure of runs 13 and 25 again; `make handoff` wrote and read back the views
of all three ([runs/11_release.rst](runs/11_release.rst)). Its frozen and
ECO databases are equal byte for byte to a clean build of release 1.0, and
the three builds' abstracts are equal. Later commits change documents and
run records only.

Release 1.1 adds the recovery build to the two builds of release 1.0, which
stay as they were. Its hold cells fell from 7,083 in the ECO build to 1,135,
by stitching the scan chains after the clock tree in its order, by placing
each unit's clock gates together, by the kit's delay cells in hold repair,
and by keeping hold repair to the flow's margin with a last repair on the
routed database (specification, section 13, and runs 14 to 25). A clock lead
of the port registers was tried and dropped on the evidence of runs 22 to
24. The plan of the build was reviewed before its first run, and the
findings are R21 to R41 of the design review.

Open and weak points of release 1.1:

- Hold at FF is met by 3.4 ps in the recovery build, against 5.4 ps in the
  ECO build, because its hold repair keeps only the flow's 5 ps margin on the
  flow's own extraction. The frozen and ECO builds keep their 7,081 and
  7,083 hold cells.
- The recovery build's static drop on VDD is 1.78 %, up from 1.44 %.
- The recovery build uses the kit's delay cells, which the platform bars to
  ease congestion. Its router, design rule, routing and connectivity checks
  are clean with them.
- The SRAM clock lead depends on a tree-builder option held in the tool
  settings.
- The hand-off SDC gives one figure for each port delay (`-max` at SS,
  `-min` at FF), so read at SS alone it reads input hold pessimistically.
  The Liberty models leave out the crossing bounds, and the eight constant
  pins of the index byte have no arcs. Neither the abstract nor the models
  have been used in a top.
- In scan shift mode the reset ports reach some stream handshake outputs
  without a register, through the reset bypass.
- Counter bits above bit 19 are reached by no bench run.
- Every build has 26 full VDD straps on M9 against 28 for VSS, with a
  narrow strap that the grid generator adds over the index list macros.
  The cause is known (integration notes, section 5), and a repair would move
  M9 pin shapes, so no build of this release has one.

## Release 1.0

Release 1.0 is commit 393f586. Closed: the specification, reference model,
RTL (frozen at commit 622a949) and testbench; the constraints of the
functional and scan shift modes; the flow from synthesis to GDS; the kit
update generated from the installed kit; the ECO on the routed frozen
database; the whole sign-off of both builds with the release bars; the
project's own checks on both; CI; and the hand-off views of both builds
(`make handoff`). Nothing stands in `signoff/pending`.

The kit update bans 130 cells of the kit. The frozen build used none of
them, because its dont-use list already barred drive-1 SLVT cells and
synthesis chose no AOI or OAI cell of five or more inputs, and the 12% of
extra capacitance on M2 to M5 cost 3.4 ps of setup and no hold (run 09).
The ECO therefore replaced nothing. It repaired the two ends that missed
the flow's 5 ps hold margin under the updated kit with two hold buffers,
and changed no other cell, macro, pin or supply wire (runs 10 and 11). The
ECO needed no change of the RTL or the bench, so it has no patch and the
repository has no `eco/` folder.

Open and weak points of release 1.0, before the recovery build:

- Hold repair adds 7,082 buffers (16% of standard cells) in the frozen
  build, most on paths from ports and on scan hops between clock-gated
  branches; hold at FF is met by 4.0 ps there and 5.4 ps in the ECO build.
- The SRAM clock lead depends on a tree-builder option held in the tool
  settings.
- The hand-off SDC gives one figure for each port delay (`-max` at SS,
  `-min` at FF), so read at SS alone it reads input hold pessimistically.
  The Liberty models leave out the crossing bounds, and the eight constant
  pins of the index byte have no arcs. Neither the abstract nor the models
  have been used in a top.
- In scan shift mode the reset ports reach some stream handshake outputs
  without a register, through the reset bypass.
- Counter bits above bit 19 are reached by no bench run.

## Use

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Python 3
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, besides the tools
named in [tools/README.rst](tools/README.rst). `build/` may be a link to a
scratch folder; every stage depends on the content of its inputs, not their
dates.

| Command | What it does |
|---|---|
| `make ci` | sign-off groups lock, design, bench, coverage and mutants; the unit bench; the four-state reset run; the flow through placement with the floorplan, cell, mesh and scan checks; the checks of the kit update, the ECO, the hold count, the drop-in floorplan, the abstract, the timing comparison, the grid check and the grid script on their bad inputs; equivalence of the placed netlist; the early sign-off runs of the frozen, recovery and regrid builds; the grid check on the regrid placement |
| `make signoff` | the four builds from synthesis to GDS, the project's own checks on each, and the whole sign-off run of each, frozen first |
| `make synth floorplan place cts route finish gds` | the frozen build stage by stage into `build/psd_top/` |
| `make kit eco` | the kit update into `build/kit/` and the ECO into `build/psd_top_eco/` |
| `make recovery` | the recovery build into `build/psd_top_recovery/` |
| `make regrid` | the regrid build into `build/psd_top_regrid/`, from the recovery floorplan with the regular grid |
| `make check-hold check-hold-regrid` | the recovery and regrid builds' hold cells by cause, against their target |
| `make check-grid check-grid-placed` | the regrid build's final and placed layouts against the grid plan |
| `make grid-estimate` | the drop of the grid plan estimated on the recovery build's signed-off placement |
| `make eco-start` | the frozen layout timed under the updated kit |
| `make handoff` | the hand-off views of the four builds, in `handoff/` of each build folder, with sign-off's extraction of each |
| `make handoff-trial` | the views tried in a trial top: models against flat timing, the abstract placed, supplied and routed, the abstract against the GDS, the regrid build's signal pins against the recovery build's, and the bad cases of the abstract and pin comparisons on the released views |
| `make handoff-trial-bad handoff-trial-layout-bad` | the spoiled cases of the trial, each of which must fail |
| `make handoff-trial-drivers` | the models timed with other clock drivers, against the margins of the integration notes |
| `make handoff-trial-loop` | a scan chain joined through the trial top, timed flat and with the model |
| `make pictures trial-pictures` | pictures of the placed and routed frozen build, of the routed ECO, recovery and regrid builds, and of the trial top |

The test command is `make ci`.
