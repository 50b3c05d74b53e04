# Euskirchen-PSD

Euskirchen-PSD (`psd_top`) is the pillar scatter and BEV downsampling block
of the lidar perception NPU. It takes lidar pillars tile by tile on a 256-bit
AXI4-Stream, scatters them into four banks of ping-pong SRAM buffers, max-merges
pillars that land on the same cell, and sends each closed 16x16 tile out as an
8x8 grid of masked 2x2 maxima together with the tile's pillar index list. It
also carries the NPU mesh bus from west to east through exactly two register
stages. The block is one flat level in ASAP7 at 1.06 GHz with ten SRAM macros.

![Placed psd_top (run 02)](runs/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).
Which tool runs each step is given in [tools/README.rst](tools/README.rst).

## Targets and results

Figures come from commit 72ff9d8 (runs 01 to 03 in [runs/](runs/README.rst))
unless a row names another source. The design has not been routed yet, so the
layout targets below are open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS | 943 ps, 0 or better | +110.8 ps placed, +61.9 ps at global route (ideal clocks) | runs 02, 03 |
| mesh_clk setup at SS | 1000 ps | +126.7 ps placed | run 02 |
| Hold at SS and FF | 8 ps uncertainty, met | not measured (no clock tree yet) | |
| Throughput | `ingress_excess_cycles` <= 0 | 0 | bench, workload run |
| Starting utilization | 51 % | 50.97 % | run 02 |
| Aspect ratio | 1.6:1 | 1.599:1 (237.924 x 148.770 um) | run 02 |
| Planned size | about 37,500 placed instances | 38,148 (size ratio 1.017) | run 02, own cell check |
| SLVT share | at most 28 % | 0.5 % | run 02, own cell check |
| Cells the kit update bans | under 3 % | 0 | run 02, own cell check |
| Global-route overflow | 0 | 0 | run 03 |
| Signal layers | M1 to M7 | M2 to M7 routed | run 03 |
| Equivalence, placed netlist to RTL | proved | equivalent | CI |
| Bench, coverage, mutants | pass | pass (3 survivors noted) | CI sign-off groups |
| Static IR drop | 3 % per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification, the reference model and the full RTL at 32 lanes
with its testbench; constraints for the functional and scan shift modes; the
flow through global route on the full design with its floorplan, pin, macro,
fence, power-grid and scan-chain scripts; CI. Open: clock trees, detailed
routing, GDS and the whole sign-off run, hand-off views, and the kit-update
ECO. The design is not signed off.

## Use

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Python 3
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, besides the tools
named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off groups lock, design, bench, coverage and mutants; the unit bench; the four-state reset run; the flow through placement; the floorplan, cell, mesh and scan checks; equivalence; the early sign-off run |
| `make synth floorplan place grt` | the flow stage by stage into `build/psd_top/` |
| `make pictures` | layout pictures of the placed design |

The test command is `make ci`.
