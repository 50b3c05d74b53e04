# Euskirchen-PSD

Euskirchen-PSD (`psd_top`) is the pillar scatter and BEV downsampling block
of the lidar perception NPU. It takes lidar pillars tile by tile on a 256-bit
AXI4-Stream, scatters them into four banks of ping-pong SRAM buffers, max-merges
pillars that land on the same cell, and sends each closed 16x16 tile out as an
8x8 grid of masked 2x2 maxima together with the tile's pillar index list. It
also carries the NPU mesh bus from west to east through exactly two register
stages. The block is one flat level in ASAP7 at 1.06 GHz with ten SRAM macros.

![Routed psd_top (run 07)](runs/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).
Which tool runs each step is given in [tools/README.rst](tools/README.rst).

## Targets and results

The frozen build is signed off: `make signoff` on a clean checkout of commit
e511d06 gave SIGNOFF PASS and passed the project's own checks (run 07 in
[runs/](runs/README.rst)). The figures below come from that run unless a row
names another source. Timing is at the corner named, with extracted
parasitics, 5% OCV and the specification's uncertainty.

| Target | Specification | Measured (run 07) |
|---|---|---|
| core_clk setup, SS | 943 ps, slack 0 or better | +164.3 ps (m_bev_tready to the egress clock gate) |
| Worst setup of any clock, SS | 0 or better | +140.8 ps (mesh_clk output path) |
| Setup margin for the kit-update ECO | about 35 ps at SS | +140.8 ps |
| Hold, SS and FF, both modes | 8 ps uncertainty, met | +4.0 ps at FF, +17.3 ps at SS |
| Port budgets | 40, 45, 55, 50 % of period | met; port register skew 9.9 ps (core), 11.2 ps (mesh) |
| Clock slew at TT | 60 ps | 31.0 ps |
| Throughput | `ingress_excess_cycles` <= 0 | 0 (bench workload run) |
| Starting utilization | 51 % | 51.0 % (frozen outline 238.086 x 148.770 um) |
| Aspect ratio | 1.6:1 | 1.600:1 |
| Placed instances | planned about 37,500 (first synthesis, run 02: 38,158) | 48,546 with 7,082 hold buffers |
| SLVT share | at most 28 % | 0.55 % |
| Cells the kit update bans | under 3 % | 0 |
| Static IR drop per rail | 3 % | 1.38 % VDD, 1.28 % VSS (estimate, see below) |
| Signal layers | M1 to M7, power M8 and M9 | no net above M7 |
| Router rules, DRC, LVS | clean | 0, 0 beyond the stock markers, pass |
| Equivalence, routed netlist | proved | proved to the synthesized netlist and the RTL |
| Bench, coverage, mutants | pass, 90 % lines and branches | pass; 99.5 % lines, 98.8 % branches; 30/30 and 19/20 mutants |
| Power on the workload, TT | | 83.9 mW (61.1 mW of it the SRAM figures) |

Figures that rest on the SRAM macros are estimates: their timing views are
typical only (derated 10% at sign-off), and their power is the
specification's 3.5 and 1.5 mW per macro. The static drop is that of the
block with its supplies fed over every M9 strap, since no bump plan is given.

## Status

The RTL was frozen at commit 622a949, with the die (0, 0) to (238.086,
148.770) um, 35,420.05 um², and the core (1.080, 1.080) to (237.006,
147.690) um. Closed: the specification, reference model, RTL and testbench;
constraints for the functional and scan shift modes; the flow from synthesis
to GDS with its floorplan, pin, macro, fence, power-grid, clock-tree and
scan-chain scripts; the whole sign-off of the frozen build; the project's own
checks; CI; the hand-off views (`make handoff` writes GDS, abstract LEF,
Liberty models at SS, TT and FF, netlist, SPEF and both SDC files, and reads
each back; 3 min 35 s from a clean checkout of commit 5ca06ba). Open: the
kit-update ECO, which has not been started. Nothing stands in
`signoff/pending`.

The Liberty models leave out the crossing bounds (maximum delays with -to),
so they are tighter than the block there, and the eight constant pins of the
index byte have no arcs. The abstract LEF has not yet been used in a top
placement.

Known weaknesses: hold repair adds 7,082 buffers (16% of standard cells),
most on paths from ports and on scan hops between clock-gated branches;
the SRAM clock lead depends on a tree-builder option held in the tool
settings; one mutant (a high bit of an event counter) survives the bench,
because it needs about 500,000 events.

## Use

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Python 3
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, besides the tools
named in [tools/README.rst](tools/README.rst). `build/` may be a link to a
scratch folder; every stage depends on the content of its inputs, not their
dates.

| Command | What it does |
|---|---|
| `make ci` | sign-off groups lock, design, bench, coverage and mutants; the unit bench; the four-state reset run; the flow through placement with the floorplan, cell, mesh and scan checks; equivalence of the placed netlist; the early sign-off run |
| `make signoff` | the flow from synthesis to GDS, the project's own checks on the routed design, and the whole sign-off run |
| `make synth floorplan place cts route finish gds` | the flow stage by stage into `build/psd_top/` |
| `make handoff` | the hand-off views in `build/psd_top/handoff/` |
| `make pictures` | pictures of the placed and routed design |

The test command is `make ci`.
