.. ==========================================================================
.. integration.rst : hand-off views and integration of psd_top
.. ==========================================================================

==================================
Euskirchen-PSD integration notes
==================================

1. Design
=========

Euskirchen-PSD (``psd_top``) is one flat hard block in ASAP7 with ten SRAM
macros inside. Its outline is 238.086 um from west to east and 148.770 um
from south to north. It has three mutually asynchronous clocks
(``core_clk`` at 943 ps, ``mesh_clk`` at 1000 ps and ``apb_pclk`` at
10 ns), two asynchronous resets and eight scan chains. The ports, stream
formats and registers are given in the Euskirchen-PSD interface document,
and the floorplan and clocking in the Euskirchen-PSD specification.

The block is handed over as nine builds. The frozen build is the first
layout of the RTL under the installed kit, signed off in run 78 (see
``runs/``). The ECO build is the
same database after the kit-update ECO (section 10), and the recovery build
is a second layout of the frozen netlist under the updated kit (section 11).
The regrid build is the recovery build laid out again with a regular supply
grid (section 5.2, and the Euskirchen-PSD specification, sections 9.1 and
14). The speed grade runs ``core_clk`` at 800 ps with the regrid build's
abstract (section 14, and the Euskirchen-PSD specification, section 15).
The spare build is the speed grade with spare cells, and the tile-number
build is a metal-only ECO on it that puts the tile number on the index
stream (section 15, and the Euskirchen-PSD specification, section 16).
The low-power build is the regrid build's recipe on a clock-gated copy of
the RTL, with the regrid build's abstract (section 16, and the
Euskirchen-PSD specification, section 18). The compact build is the
low-power build's netlist laid out in a smaller die (section 17, and the
Euskirchen-PSD specification, section 19). ``make handoff-frozen``,
``make handoff-eco``, ``make handoff-recovery``, ``make handoff-regrid``,
``make handoff-fast``, ``make handoff-spare``, ``make handoff-tile-number``,
``make handoff-lowpower`` and ``make handoff-compact`` write the views of
each build into ``handoff/`` of its build folder (``build/psd_top/``,
``build/psd_top_eco/``, ``build/psd_top_recovery/``,
``build/psd_top_regrid/``, ``build/psd_top_fast/``,
``build/psd_top_spare/``, ``build/psd_top_tile_number/``,
``build/psd_top_lowpower/`` and ``build/psd_top_compact/``), and ``make
handoff`` writes all nine.
``make handoff-trial`` then tries them in a top (sections 12 and 13).

A top that is planned now should take the low-power build or the regrid
build if its core clock is 943 ps to 4 ns, and the speed grade if it is
faster, down to 800 ps. The three have one LEF abstract, equal byte for
byte, so a top changes from one to another by reading the other build's
timing models and constraints (sections 14 and 16). The regrid build's signal pins are
those of the recovery and ECO builds, shape for shape, so a top's signal
routing stays as it is. Its supply pins are 47 VDD and 47 VSS M9 straps at
one pitch, which a top grid can continue as one pattern, and its drop is the
lowest of the four builds (section 5). The ECO build stays the deliverable
of the kit update, and the recovery build fits its abstract unchanged. A
top that needs the tile number in ``m_idx_tdata[31:24]`` takes the
tile-number build, and a top that wants spare cells for a later change in
metal takes the spare build; both run ``core_clk`` from 800 ps to 4 ns and
have the regrid build's LEF abstract, byte for byte (section 15).

The views carry the parasitics that sign-off extracts from each build, and
the timing models and constraint figures are computed on them. Unless a
figure names another source, it was measured by ``make handoff`` in run 79,
the hand-off of release 1.9, and for the tile-number build in run 81. Timing that rests on the SRAM macros is an
estimate, because their timing views are typical only.


2. Views
========

The views of one build are listed in the following table.

===================================  ==============================================  ==========================================
File                                 Content                                         Left out
===================================  ==============================================  ==========================================
psd_top.gds                          layout of the routed block, standard cells      layout of the SRAM macros, which stay
                                     merged                                          empty cells (the platform has none)
psd_top.lef                          abstract: outline, 1,772 signal pins, VDD and   obstructions above M7
                                     VSS pins on the M8 and M9 straps, M1 to M7
                                     blocked over the whole outline
psd_top_func_SS.lib, _TT, _FF        timing model of the functional mode, one        crossing bounds, arcs of the resets
                                     corner each
psd_top_shift_SS.lib, _TT, _FF       timing model of the scan shift mode, one        crossing bounds, arcs of the resets
                                     corner each
psd_top_capture_SS.lib, _TT, _FF     timing model of the scan capture mode, with     crossing bounds, arcs of the resets
                                     ``scan_en`` timed, one corner each
psd_top.v                            routed netlist                                  taps, decap and filler cells
psd_top.spef                         parasitics as sign-off extracts them            nothing: one set serves every corner
psd_top_func_SS.sdc, _TT, _FF        stand-alone functional constraints, one
                                     corner each (3.2)
psd_top_shift_SS.sdc, _TT, _FF       stand-alone scan shift constraints, one
                                     corner each (3.2)
psd_top_capture_SS.sdc, _TT, _FF     stand-alone scan capture constraints, one
                                     corner each (8.1)
eco_changes.txt                      ECO build only: count of changed instances
===================================  ==============================================  ==========================================

Each timing model is written in a session that holds its own corner's
libraries alone, from a copy of its mode's constraints without
``set_driving_cell``, so its clock arcs start from an ideal edge at the
clock pin (section 3.1), and the top times its own driver of each clock
pin. Three edits follow the writer, each for a reason found in the trial
(section 12.2):

* Each clock pin carries the effective capacitance that a
  ``BUFx12f_ASAP7_75t_L`` sees on the routed clock net at the model's
  corner, in place of the net's total capacitance. A weaker driver sees
  more than this figure.
* The resets are false paths when the model is written, so their pins carry
  no arc. The block bounds each reset's path to its synchronizer itself, and
  a top treats the resets as asynchronous.
* The eight pins ``m_idx_tdata[31:24]``, which tie cells drive, carry the
  tie cell's constant as their function (``function : "0"``), so a top's
  timer propagates the constant and reads them without a warning. In the
  tile-number build they are clocked outputs of ``core_clk`` like the
  other bits (section 15), and the views step fails on a build whose
  models give these pins the other form.

The model writer warns that it leaves out every exception given with
``-to`` or ``-through``. In the project's constraints these are the crossing
bounds between ``apb_pclk`` and ``core_clk`` and their hold exclusions. Each
of them starts at a register inside the block, so no arc at the ports
depends on them, and the crossings themselves are not part of any model.
In the trial, each model read in a fresh session of the layout tool without
a warning.

The parasitics come from sign-off's own extraction of the build (``signoff
run --only parasitics``). It writes a file for each of SS, TT and FF, and
the three were equal byte for byte for every build, because the kit has one
set of extraction rules. The views step fails if they ever differ. The
flow's own extraction uses the same rules but not the cut resistances that
sign-off sets before it extracts. On the recovery build, the flat timing of
the trial top with the flow's extraction differed from that with sign-off's
by up to 15.2 ps at SS and 8.0 ps at FF at the ports (run 28).

Besides the layers of the kit's layer map, the GDS holds the placement
blockages on 31/0 and the region fences of the mesh stages on 32/0, which
the map does not name and a top can drop.

The abstract blocks M1 to M7 over the whole outline, so the top routes no
signal across the block. Above M7 it holds only the supply pins (section 5),
and the top's M8 and M9 may pass over the block between them.

The check step of ``make handoff`` finds every view present and not empty,
reads the abstract back (1,772 signal pins, supply pins VDD and VSS),
counts the pins and arcs of each model in its text (1,772 pins), finds the
clock pin loads of the drive step in each, and finds each constraint file
read back after it was written, as section 3.2 describes. It fails on a
missing view, a pin count that differs, a model without clock pin loads, a
constraint file that was not read back after it was written, and, for the
ECO build, a missing ``eco_changes.txt``.


3. Clocks and port timing
=========================

3.1 Insertion delay
-------------------

The clock insertion delay of each clock, from an ideal edge at its pin to
the clock pins of its flops, is given in the following table for each build
and corner, as mean (min to max) in ps. It is taken midway between the early
and the late arrival at each flop, as the port budgets count it, with the
derates of the constraints. The SRAM clock pins are listed apart, because
they are clocked ahead of the flops on purpose (specification, section 6.2).
``core_clk`` reaches 7,931 flops, ``mesh_clk`` 1,088 and ``apb_pclk`` 79.

========  ==============  =====================  =====================  =====================
Build     Clock pins      SS                     TT                     FF
========  ==============  =====================  =====================  =====================
frozen    core_clk        208.4 (194.9-216.6)    156.1 (143.2-163.5)    126.7 (114.7-134.7)
frozen    core_clk SRAMs  (134.3-145.9)          (99.8-110.2)           (80.5-90.0)
frozen    mesh_clk        216.7 (208.5-227.2)    167.1 (159.4-175.6)    140.0 (132.2-148.3)
frozen    apb_pclk        83.0 (78.0-84.4)       63.5 (59.7-64.3)       52.5 (49.3-53.4)
ECO       core_clk        210.3 (196.4-218.4)    157.3 (144.2-164.8)    127.6 (115.5-135.9)
ECO       core_clk SRAMs  (135.1-147.2)          (100.4-111.2)          (80.9-90.7)
ECO       mesh_clk        218.0 (210.1-228.7)    168.1 (160.5-176.5)    140.8 (132.8-148.9)
ECO       apb_pclk        83.6 (78.3-84.8)       63.9 (59.9-64.7)       52.7 (49.4-53.7)
recovery  core_clk        218.5 (208.1-227.9)    163.9 (157.1-170.5)    133.5 (127.3-140.0)
recovery  core_clk SRAMs  (141.0-156.4)          (106.7-118.2)          (87.5-97.1)
recovery  mesh_clk        207.9 (191.7-236.7)    159.9 (148.5-188.0)    133.4 (123.6-162.6)
recovery  apb_pclk        44.6 (44.0-45.1)       34.1 (33.7-34.5)       28.3 (27.8-28.7)
regrid    core_clk        210.8 (201.0-221.7)    157.6 (150.3-167.7)    127.9 (121.0-137.8)
regrid    core_clk SRAMs  (143.7-150.4)          (107.1-112.7)          (86.7-91.6)
regrid    mesh_clk        218.3 (208.5-230.3)    168.3 (159.4-180.9)    140.9 (131.6-155.0)
regrid    apb_pclk        45.2 (44.8-45.6)       34.7 (34.2-35.1)       28.9 (28.2-29.3)
========  ==============  =====================  =====================  =====================

A top balances its clock tree against the mean. The timing models are
written in the same sessions, from the same ideal edge, and their clock
tree arcs carry the same figures with the derates applied.

3.2 Port budgets and stand-alone constraints
--------------------------------------------

Every port budget of the interface document counts from the mean clock
arrival at the block's flops, at the corner being timed. An input with a
budget of 40% may change until 40% of the period after that mean, and never
before it (minimum delay 0). An output with a budget of 45% is valid 45% of
the period before the next mean arrival, and holds its value until that
mean arrival. The project's constraints express this with a reference
register whose clock arrival is nearest the mean.

The hand-off constraints ``psd_top_func_SS.sdc`` to ``psd_top_shift_FF.sdc``
stand alone, one file for each mode and corner. They source no file of the
sign-off installation, set the clocks propagated, and give each port delay
as a figure of the routed build at the file's corner:

* input delay = budget + A, and output delay = budget - A (``-max``), with
  ``-min`` input delay A and output delay -A,
* A = mean clock arrival at the flops behind the driving cell that the
  constraints assume (``BUFx4_ASAP7_75t_L`` on every input, clocks too).

A top times one corner a session, and reads that corner's file with that
corner's libraries and model. A multi-corner top reads each corner's file
into its own corner. The values of A are given in the following table, in
ps. Both modes gave the same values.

========  ========  ======  ======  ======
Build     Clock     SS      TT      FF
========  ========  ======  ======  ======
frozen    core_clk  230.05  169.34  135.43
frozen    mesh_clk  236.62  179.39  148.09
frozen    apb_pclk  99.03   73.90   59.53
ECO       core_clk  232.14  170.77  136.48
ECO       mesh_clk  238.04  180.40  148.88
ECO       apb_pclk  99.82   74.44   59.93
recovery  core_clk  240.28  177.25  142.24
recovery  mesh_clk  226.94  171.89  141.45
recovery  apb_pclk  57.06   42.37   34.11
regrid    core_clk  226.59  167.94  135.00
regrid    mesh_clk  237.34  180.15  148.70
regrid    apb_pclk  58.13   43.23   34.82
========  ========  ======  ======  ======

Each constraint file is read back at its corner in a fresh session, which
reads the libraries of that corner, ``psd_top.v``, ``psd_top.spef`` and the
file alone, as a top would. Every read gave no warning. The worst slacks at
the ports in those sessions, against those of the project's own constraints
on the same layout and parasitics, are given in the following table for the
recovery build in functional mode.

===============================  =====================  ====================
Check (recovery, functional)     Project constraints    Hand-off constraints
===============================  =====================  ====================
setup at SS, paths from inputs   135.2 ps               154.4 ps
setup at SS, paths to outputs    96.6 ps                97.9 ps
hold at FF, paths from inputs    5.1 ps                 7.8 ps
hold at FF, paths to outputs     24.3 ps                31.8 ps
===============================  =====================  ====================

The hand-off figures are less pessimistic than the project's by up to
19 ps, because the timer derates the clock arrival at the reference
register (late at launch, early at capture), while A is the mean without
derates. The project's constraints are the ones that sign-off holds.

3.3 Hold margin at the ports
----------------------------

The worst hold slack at the ports at FF, timed with the project's
constraints on sign-off's parasitics, is given for each build and interface
in the following table, as slack and port. The scan shift mode gave the same
figures. Inputs start at the port and end at a register, outputs start at a
register and end at the port.

=========  ==============================  ==============================  ==============================
Interface  Frozen                          ECO                             Recovery
=========  ==============================  ==============================  ==============================
ingress    in 14.9 ps s_pil_tdata[2]       in 14.4 ps s_pil_tdata[31]      in 10.3 ps s_pil_tdata[247]
           out 42.3 ps s_pil_tready        out 43.1 ps s_pil_tready        out 38.4 ps s_pil_tready
egress     in 12.9 ps m_idx_tready         in 12.6 ps m_idx_tready         in 8.3 ps m_bev_tready
           out 19.7 ps m_bev_tdata[115]    out 19.5 ps m_bev_tdata[115]    out 24.3 ps m_idx_tdata[17]
mesh       in 15.5 ps mesh_in_ctrl[13]     in 15.5 ps mesh_in_data[23]     in 13.2 ps mesh_in_data[501]
           out 29.9 ps mesh_out_ctrl[24]   out 30.9 ps mesh_out_ctrl[24]   out 27.6 ps mesh_out_ctrl[26]
APB        in 7.3 ps apb_pwdata[14]        in 7.6 ps apb_pwdata[14]        in 5.1 ps apb_paddr[3]
           out 36.2 ps apb_prdata[30]      out 36.7 ps apb_prdata[30]      out 40.2 ps apb_prdata[22]
scan       in 7.8 ps scan_in[7]            in 8.2 ps scan_in[7]            in 9.3 ps scan_in[7]
           out 20.8 ps scan_out[3]         out 21.0 ps scan_out[3]         out 34.2 ps scan_out[7]
=========  ==============================  ==============================  ==============================

The regrid build gave the following margins, in the same way.

=========  ==============================
Interface  Regrid
=========  ==============================
ingress    in 6.8 ps s_pil_tdata[234]
           out 47.2 ps s_pil_tready
egress     in 7.2 ps m_bev_tready
           out 22.8 ps m_idx_tdata[13]
mesh       in 8.9 ps mesh_in_data[477]
           out 28.6 ps mesh_out_ctrl[29]
APB        in 4.8 ps apb_paddr[3]
           out 40.8 ps apb_prdata[27]
scan       in 8.7 ps scan_in[7]
           out 33.1 ps scan_out[3]
=========  ==============================

The resets have no hold check, and ``scan_en`` and ``test_mode`` are
constant in each mode. An input margin is the time by which the input may
change before the mean clock arrival A at FF. An output margin is the time
left at FF for the receiving register's hold time plus any lateness of its
clock against A. These are the margins that a top keeps when it times the
block flat.


4. Pins
=======

All 1,772 signal pins lie on the die edge. The mesh pins alternate between
M4 (0.084 x 0.024 um) and M6 (0.070 x 0.032 um), and the north and south pins
between M5 (0.024 x 0.084 um) and M7 (0.032 x 0.070 um). The pins of each bus
are given in the following table, with the stretch of the edge that they
take, from the die's west or south edge.

====================================================  =====  ======  =======  ================================
Ports                                                 Pins   Edge    Layers   Stretch (um)
====================================================  =====  ======  =======  ================================
mesh_in_data                                          512    west    M4, M6   y 28.188 to 116.560
mesh_in_ctrl                                          32     west    M4, M6   y 116.700 to 122.064
mesh_clk                                              1      west    M4       y 75.132
mesh_out_data                                         512    east    M4, M6   y 28.188 to 116.560
mesh_out_ctrl                                         32     east    M4, M6   y 116.700 to 122.064
s_pil_tdata                                           256    south   M5, M7   x 40.476 to 76.624 (bits 0 to
                                                                              127), 161.436 to 197.584
s_pil_tuser                                           25     south   M5, M7   x 110.364 to 125.772
s_pil_tvalid, s_pil_tlast, s_pil_tready               3      south   M5, M7   x 126.416 to 127.696
m_bev_tdata                                           256    north   M5, M7   x 40.476 to 76.624 (bits 0 to
                                                                              127), 161.436 to 197.584
m_bev_tvalid, m_bev_tready, m_bev_tlast, m_bev_tuser  4      north   M5, M7   x 110.220 to 111.440
core_clk, core_rst_n, scan_en, test_mode              4      north   M5, M7   x 111.900 to 113.104
m_idx_tdata                                           32     north   M5, M7   x 113.532 to 126.224
m_idx_tuser, m_idx_tvalid, m_idx_tready, m_idx_tlast  4      north   M5, M7   x 126.588 to 127.824
apb_pclk, apb_presetn                                 2      north   M5, M7   x 2.220 to 2.640
APB bus, apb_psel to apb_pslverr                      81     north   M5, M7   x 3.084 to 38.124
scan_in, scan_out                                     16     north   M5, M7   section 8
====================================================  =====  ======  =======  ================================

Mesh bit k enters and leaves at the same height, so the top's mesh wires
run straight across. The ingress and egress data pins stand over the two
macro channels, and the handshakes, clocks and index stream over the center
column.


5. Supply
=========

The block has one supply pair, VDD and VSS, at 0.63 V at SS. Its grid ends
in straps on M9, 1.2 um wide, running north to south over the whole core
height (y 1.04 to 147.73 um). The power grid script places them in 28 VDD
and VSS pairs 1.6 um apart, with no more than 10 um between pairs, from
x 2.08 um (VDD) to 236.01 um (VSS). The layout holds 28 VSS straps but only
26 full VDD straps, the same in every build.

The cause lies in the center column. The span from the pair at x 112.61 um
to the pair over the index list macros at x 123.36 um is 10.75 um, so the
script places a third pair midway, which leaves 1.375 um between the VSS
strap of one pair and the VDD strap of the next. The script draws each pair
by a call of its own, and the grid generator leaves out a 1.2 um strap that
comes within 2.0 um of a strap of the other net from an earlier call, twice
the M9 spacing for wide metal, with no message. The VDD straps at x 116.58 um
and 121.96 um are therefore missing. Within a single call the same spacing
is refused as an error. The generator then adds a VDD strap of its own over
the list macros to reach their supply pins, drawn in two pieces, 0.3 um wide
at x 121.17 um and 0.6 um wide at x 122.06 um. Between x 111.81 um and
121.17 um the block has no VDD strap. This was shown by drawing the grid
again on the floorplan database: drawn east to west, the same grid loses
two VSS straps instead, and without the midway pair it has 27 full straps of
each net.

Every strap and both pieces are VDD or VSS pin shapes in the LEF, so a top
must connect to the pin shapes as drawn rather than to a regular pattern.
A repair would move M9 pin shapes, and so it is not made in any build of
this release. The narrow horizontal M8 straps (0.08 um) are part of the
supply pins too. The top connects its grid to the M9 straps, and can land
on the M8 straps where it runs M8 over the block.

The static drop of each build is given in the following table. Sign-off solves each rail with every M9
pin shape of the block as an ideal feed point, because no bump plan is
given, at 0.70 V, with the typical power of the workload run. Each macro
enters with its Liberty power plus the specification's power (3.5 mW for
each 64x256 macro and 1.5 mW for each 256x32 macro), 6.51 mW and 4.50 mW in
all. The figures are therefore estimates and the drop of the block alone.
The share of 0.63 V is the same drop divided by 0.63 V, and the last column
is what is left of 3% of 0.63 V (18.9 mV) for the top.

========  =====  =========  =========  =========  ===================  =================
Build     Rail   Drop       Of 0.70 V  Of 0.63 V  Worst point (um)     Left for the top
========  =====  =========  =========  =========  ===================  =================
frozen    VDD    9.68 mV    1.38%      1.54%      (236.817, 27.810)    9.22 mV
frozen    VSS    8.93 mV    1.28%      1.42%      (230.796, 123.660)   9.97 mV
ECO       VDD    10.07 mV   1.44%      1.60%      (236.817, 27.810)    8.83 mV
ECO       VSS    9.24 mV    1.32%      1.47%      (230.877, 123.660)   9.66 mV
recovery  VDD    12.49 mV   1.78%      1.98%      (236.655, 26.730)    6.41 mV
recovery  VSS    9.07 mV    1.30%      1.44%      (1.512, 27.000)      9.83 mV
regrid    VDD    7.33 mV    1.05%      1.16%      (236.655, 123.390)   11.57 mV
regrid    VSS    6.65 mV    0.95%      1.06%      (1.296, 123.660)     12.25 mV
========  =====  =========  =========  =========  ===================  =================

The regrid build's figures come from its sign-off run of release 1.3 (run
34), the others from run 28. Its grid is that of section 5.2, with 47 M9
pin shapes a net.

The limit of 3% per rail holds for the chip as a whole, and the drops of the
two levels add. The top's own drop down to the M9 straps must therefore stay
within the last column. Power drawn at 0.63 V would take 11% more current
than at 0.70 V, and the solver's power leaves out glitches, since its
activity comes from a simulation without cell delays.

5.1 Drop of the recovery build
------------------------------

The recovery build's VDD drop is 2.42 mV above the ECO build's, although
the grid is the same (the supply wiring of the three DEFs is equal byte for
byte) and the block draws less power (83.13 mW against 84.50 mW). The rise
lies at the east edge. Each VDD rail is tied to each M9 VDD strap by one via
stack, a single cut on each layer from V2 to V8 (80.7 ohm in all with
sign-off's cut resistances). The last VDD strap stands at x 232.61 um, and
the rails run on to x 237.0 um, so every cell east of about x 227.7 um draws
its current through its rail's one stack there. The drop at the rail's end
follows that stack's current at 118 to 131 ohm, as the following table
gives (currents of the stack at x 232.606 um).

========  ===========  ===============  ======================
Build     Rail y (um)  Stack current    Drop at the rail's end
========  ===========  ===============  ======================
frozen    27.81        78.4 uA          9.68 mV
ECO       27.81        81.7 uA          10.07 mV
ECO       26.73        59.4 uA          7.78 mV
recovery  26.73        105.8 uA         12.49 mV
========  ===========  ===============  ======================

The recovery build's clock tree and placement put more switching cells on
the rail at y 26.73 um east of x 227.7 um: four ``mesh_clk`` buffers
(three BUFx12f and one BUFx4, 46.8 uW) against two (32.4 uW), and 45 of the
inverters that take the east mesh stage's QN to the output buffers
(48.2 uW) against 34 (24.4 uW), 106.4 uW in all against 59.8 uW. The
analysis was run again outside sign-off with sign-off's own script and
database, which reproduced its voltage table exactly. With the four clock
buffers at 0 W the drop at the worst point fell from 12.49 mV to 7.63 mV,
and with the 45 inverters at 0 W to 5.59 mV. The north-east corner has the
same cause (five ``mesh_clk`` buffers, 67.9 uW, on the rail at y 122.85 um,
whose stack carries 97.4 uA against 55.9 uA) and would set the recovery
figure at 11.64 mV (1.66% of 0.70 V) if the south-east corner were
relieved.

On VSS the worst point moved to the west edge, beyond the last VSS strap at
x 5.48 um, where the stack at y 27.0 um carries 75.6 uA against 53.1 uA.
The figure stays below the ECO build's.

The cause lies in the block's layout: one via stack a rail beyond the last
strap of each edge, and clock buffers stacked on one rail there. It is not
repaired in this release, because a repair changes the grid or the
placement of a signed-off build. The comparison is made by
``scripts/drop_map.py`` from the drop and current tables of the sign-off
run.


5.2 Regrid build
----------------

The regrid build replaces the grid by one regular pattern (specification,
section 9.1). Its M9 straps are 1.2 um wide, VDD centred at x 2.04 + 5.04 k
um and VSS at x 4.56 + 5.04 k um for k = 0 to 46, 47 of each net, over the
core's height (VDD y 1.071 to 147.730 um, VSS y 1.040 to 147.699 um). They
are the supply pins of its abstract. Its M8 straps, in the south and north
bands only, are wiring, and the abstract gives them as M8 obstructions, so
a top must not run M8 over the block. Each rail reaches a stack of its net
within 5.04 um of each end (4.818 um on VDD and 4.326 um on VSS at worst),
and ``scripts/check_grid.py`` holds these figures on the placed and final
layouts (``make check-grid``).

A top joins the block by continuing the pattern: M9 straps of 1.2 um at
2.52 um from centre to centre, alternating VDD and VSS, with a VDD strap
1.44 um east of the block's west edge measured to the strap's edge. The
trial top of section 12.5 does so from the pins' own positions and joins
all 94 of them.

The drop of the recovery build and of the regrid build, from the tables of
their sign-off runs (run 28 and run 34) compared by ``scripts/drop_map.py``,
is given below. The edge stacks are the stacks that carry the most current
within 6 um of the core's west and east edges.

==============================  ====================  ====================
Figure                          Recovery build        Regrid build
==============================  ====================  ====================
M9 straps, VDD and VSS          26 and 2 pieces, 28   47, 47
Rail stacks, VDD and VSS        4,331, 4,333          7,418, 7,572
VDD drop, worst point           12.49 mV at           7.33 mV at
                                (236.655, 26.73)      (236.655, 123.39)
VSS drop, worst point           9.07 mV at            6.65 mV at
                                (1.512, 27.00)        (1.296, 123.66)
VDD east edge stack             105.8 uA at           73.3 uA at
                                (232.606, 26.73)      (233.703, 123.39)
VDD west edge stack             87.3 uA at            48.0 uA at
                                (2.619, 27.27)        (1.971, 123.39)
VSS east edge stack             79.3 uA at            60.1 uA at
                                (235.251, 123.12)     (231.327, 123.12)
VSS west edge stack             75.6 uA at            57.2 uA at
                                (5.427, 27.00)        (4.560, 123.66)
Left of 3% of 0.63 V, VDD       6.41 mV               11.57 mV
Left of 3% of 0.63 V, VSS       9.83 mV               12.25 mV
==============================  ====================  ====================

The worst points of both rails now lie on the rails at y 123.39 um (VDD)
and 123.66 um (VSS), just north of the mesh fences, where the rail of the
far net of each edge reaches its last stack about 3.1 um before the core's
edge. The mesh stages' current is the same as
before, and no longer meets a rail end of 4.4 um.

6. Stream interfaces and mesh bus
=================================

The three streams follow the AXI4-Stream handshake on ``core_clk``. Every
stream and mesh input is registered at the port, except ``m_bev_tready`` and
``m_idx_tready``, which drive the enable of their stream's output register
through one gate. Every stream and mesh output is driven by a register. The
four handshake outputs (``s_pil_tready``, ``m_bev_tvalid``, ``m_idx_tvalid``
and ``apb_pready``) pass one AND gate with their domain's synchronized reset
after the register. In functional mode no timing path runs from an input
port to an output port, so the top cannot close a combinational loop through
the block.

``s_pil_tready`` does not depend on ``s_pil_tvalid`` of the same cycle. The
ingress holds up to two beats, so ``s_pil_tready`` falls one cycle after the
beat at its head has to wait. The master streams never wait for ``tready``
before raising ``tvalid``, and hold ``tvalid`` and the payload until the beat
is taken.

The mesh bus passes two register stages on ``mesh_clk``, a column of 544
flops at the west edge and one at the east edge. A value on ``mesh_in_data``
and ``mesh_in_ctrl`` at rising edge n of ``mesh_clk`` appears on
``mesh_out_data`` and ``mesh_out_ctrl`` after edge n+1, in every cycle, with
no reset and no dependence on any other port in functional mode. The
outputs are unknown until two edges have passed with known inputs after
power-up.


7. Resets
=========

``core_rst_n`` and ``apb_presetn`` are active low and may be asserted and
released at any time, asynchronously to every clock and in any order. Each
must be held low for at least 40 ns, four ``apb_pclk`` periods, alone or
together with the other (specification, section 3.4), with the clocks
running as the interface document, section 6.1, requires. A reset of one
domain leaves the other domain and the mesh bus running.

Inside the block each reset passes a two-flop synchronizer. Edges are
counted from the first rising edge of the domain's clock that samples the
port's new level (interface document, section 6.1). The domain's handshake
outputs go low at edge 2 after the port falls, so no transfer completes from
edge 3 on. They can rise again at edge 2 after the port rises, so the first
transfer completes at edge 3. A transfer presented in the first cycle after
release waits and then completes normally. After both resets are released together, an access
to a core register can end with an error until ``CORE_STATE`` reads 0.

The constraints bound the path from each reset pin to its first
synchronizer stage by one period of the domain's clock (943 ps and 10 ns),
with the clock latency left out, and give it no hold check. The timing
models carry no arc on the resets (section 2), so a top takes the budget of
each reset from the following table: the slack of that bound in the
block, in ps, which the top's own path from its reset source to the pin
must not exceed.

========  ======  ==========  ===========
Build     Corner  core_rst_n  apb_presetn
========  ======  ==========  ===========
frozen    SS      640.7       9,840.2
frozen    TT      725.3       9,883.9
frozen    FF      769.9       9,907.4
ECO       SS      640.7       9,838.5
ECO       TT      723.3       9,882.9
ECO       FF      767.9       9,907.0
recovery  SS      636.0       9,885.8
recovery  TT      718.8       9,917.9
recovery  FF      763.3       9,935.0
regrid    SS      650.2       9,884.9
regrid    TT      729.2       9,917.1
regrid    FF      771.3       9,934.3
========  ======  ==========  ===========

In test mode the synchronizers are bypassed, and
in the scan shift mode each reset reaches the handshake outputs of its
domain without a register, so the tester must hold both resets steady
through shift.


8. Scan
=======

In scan shift mode ``scan_en`` and ``test_mode`` are 1 and the tester drives
all three clocks at 100 MHz. In functional mode both must be held at 0.
``scan_en`` is also the test enable of every clock gate, so every gated
register shifts. Every flop of the block is a scan flop, with no
asynchronous reset. The chains were stitched by location after placement,
each in one clock domain, and no chain ends on the first stage of a
synchronizer. The chains are given in the following table, with the x
position of their pins on the north edge.

=====  ==========  =====  ===================  ===================  ==========================
Chain  Clock       Flops  scan_in (x, layer)   scan_out (x, layer)  Content
=====  ==========  =====  ===================  ===================  ==========================
0      core_clk    1,322  10.908, M5           30.588, M5           core flops, westmost sixth
1      core_clk    1,322  50.220, M5           69.900, M5           core flops
2      core_clk    1,322  89.532, M5           109.212, M5          core flops
3      core_clk    1,322  128.892, M5          148.524, M5          core flops
4      core_clk    1,322  168.204, M5          187.836, M5          core flops
5      core_clk    1,321  207.516, M5          227.196, M5          core flops, eastmost sixth
6      mesh_clk    1,088  1.020, M5            237.084, M5          both mesh stages
7      apb_pclk    79     11.088, M7           29.264, M7           APB flops
=====  ==========  =====  ===================  ===================  ==========================

The lengths come from the scan stitching of the run 07 build, whose shift
simulation through every chain of the final netlist passed. The recovery
build has the same ports and lengths, but its chains are stitched after the
clock tree, in the tree's order (section 11), and its shift simulation
passed on its own final netlist. Each scan port
has a budget of 50% of its chain's clock period. The shift and capture
modes are constrained at the tester's period. Capture at the functional
clock rates is not.

8.1 Capture mode
----------------

A stuck-at pattern is loaded in shift mode, captured with one pulse of one
domain's clock, and unloaded in shift mode (Euskirchen-PSD specification,
section 17). A top's test controller must keep these rules:

* ``test_mode`` stays 1 through load, capture and unload, and
  ``core_rst_n`` and ``apb_presetn`` stay 1, so the resets take no part in
  a pattern.
* The tester drives all three clocks from one clock. Exactly one domain is
  pulsed in a capture cycle, because the crossings between the APB and core
  domains have no hold check and the core registers clock 74 to 174 ps
  after the APB registers, at every corner of every build.
* ``scan_en`` falls after the last load edge and rises after the capture
  edge, within the window of the following table.
* The registers that load an SRAM macro's read data capture a word that no
  pattern sets, so their captured bits are unknown.

Every port keeps its shift-mode budget in capture. ``scan_en`` carries an
input delay of 0 to 50% on each of the three clocks, counted from each
domain's mean arrival, so the constraints allow it to move at the APB
domain's mean arrival, the earliest of the three. Each build holds it at
the pin through a chain of HB4xp67 delay cells ahead of its tree, whose
first cell is the pin's buffer.

The window of ``scan_en`` at the pin is given in the following table for
each build, counted from the tester's edge at the clock pins, from the
hand-off of run 79 (release 1.9; the tile-number build's from run 81),
with the edge at the same time on the
three clock pins; a skew between them at the top adds to the hold figure.
Settle is the time by which ``scan_en`` must be stable before the capture
edge at SS, and hold the time for which it must stay after the capture
edge, the larger of SS and FF. The last column is the block's own worst
hold slack on a ``scan_en`` path.

===========  ==================  ===============  ===========================
Build        Settle before (ps)  Hold after (ps)  Worst hold slack at FF (ps)
===========  ==================  ===============  ===========================
frozen       1,939               39.6             33.9
ECO          1,957               34.1             36.4
recovery     1,616               34.1             8.7
regrid       2,074               4.6              38.2
speed grade  2,108               43.9             19.6
spare        2,147               44.7             18.9
tile number  2,148               44.6             19.0
low power    1,740               5.8              37.6
compact      1,349               18.9             29.4
===========  ==================  ===============  ===========================

A top that settles ``scan_en`` at least 2.2 ns before the capture edge and
holds it at least 45 ps after it therefore meets every build. A test
controller that moves ``scan_en`` at the middle of the tester's period
meets every build with nanoseconds to spare.

The ``scan_en`` tree has 9,131 loads in the frozen, ECO, recovery, regrid,
speed grade and spare builds: the SE pins of the 9,098 scan flops and of
the 33 clock gates. The tile-number build has 9,139, with 9,106 scan
flops, and the low-power and compact builds have 9,153, with 55 clock
gates. The spare flops' SE pins are tied and are no loads. The capture
models carry ``scan_en`` with setup and hold arcs to each clock, and the
capture constraints read as the shift constraints do, with ``scan_en``
free. In the trial top of run 48, with ``scan_en`` driven from the top's
registers on the three clocks within the block's budget, the capture
models of every build agreed with flat timing at every pin within the
bars of section 13.2 (model less flat from -4.70 to +0.80 ps, and within
0.6 ps on ``scan_en``).


9. What was not checked
=======================

The views were tried in a trial top (sections 12 and 13) with the drivers,
loads and constraints given there. The following was not checked.

* Capture at the functional clock rates is not constrained, and two
  domains pulsed in one capture cycle are not timed for hold across the
  crossings.
* The reset distribution takes no part in capture, since both resets are
  held, so no capture pattern covers it.
* The comparison takes one figure a pin, the worst over every clock that
  the pin's paths reach.
* Minimum pulse width and minimum period at the clock pins were not
  compared between model and netlist.
* Of the paths that leave the block and return through the top, only one
  scan chain join was timed (section 12.2).
* The trial top's routing is light (3.2% of the margin's capacity) and
  bends only the APB bus and four scan nets. The top's own supply drop and
  the design rules of a merged top GDS were not checked.
* The SRAM macros have typical timing views only and no layout, so every
  figure that rests on them is an estimate, and a top must merge their
  layout into the GDS itself.
* The regrid build's drop was solved with ideal feeds at its 94 M9 pin
  shapes, like the other builds'. A top grid that feeds only some of them
  adds the drop of the block's M8 and M9 between them, which was not
  solved.
* The regrid build's hold cells rose from 1,135 to 1,662, nearly all at the
  input ports (1,544 against 1,045), and its core clock tree reaches the
  registers 9.6 ps later on average at SS in the tree stage. The cause was
  not traced further.


10. ECO build
=============

The ECO build is the frozen build's routed database after the kit update
(specification, section 11), which bans drive-1 SLVT cells and AOI or OAI
cells of five or more inputs and raises the wire capacitance of M2 to M5 by
12%. Its views are written the same way, with the parasitics that sign-off extracts by
the generated rules of the update, so its timing models and constraint
figures are those of the updated kit. The cell libraries are the kit's.

The build differs from the frozen one in two BUFx2 hold buffers, on the scan
inputs of ``u_bank2.g_buffer[0].read_data_q[65]`` and
``u_bank2.g_buffer[0].read_data_q[71]``, and in the fill and wiring around
them. No instance is removed, resized or moved, none is banned, and the
macros, pins, outline and supply wiring are those of the frozen build.
``eco_changes.txt`` beside the views gives the count: 2 of 43,952 standard
cells. Its mean insertion delays (section 3.1) are 0.2 to 1.9 ps longer
than the frozen build's, because the clock wires on M2 to M5 carry more
capacitance, so a top that was balanced against the frozen views takes the
ECO views without a change of its tree.


11. Recovery build
==================

The recovery build is a second layout of the frozen netlist under the updated
kit (specification, section 13). It has the die, pins, pin order, macro
places and supply wiring of the ECO build, which sign-off and the project's
floorplan check confirm, so the ECO build's LEF abstract fits it and a top
can take it in place of the ECO build without a change of floorplan. Its
netlist, SPEF, timing models and constraint figures are its own, written by
``make handoff-recovery`` from its layout, with the parasitics that sign-off
extracts by the updated kit's rules.

It differs from the ECO build in the following ways. Hold repair uses the
kit's LVT delay cells (HB1xp67 to HB4xp67) as well as buffers, and the build
holds 1,135 hold cells against 7,083 in the ECO build. The scan chains have
the same ports and lengths (section 8), but each chain follows the clock
tree, so its flops and their order differ. The clock gates of each unit
stand together, so the gated branches are built from other places.

Its insertion delays and port margins are given in sections 3.1 and 3.3.
The mean ``core_clk`` insertion is 5.9 ps (FF) to 8.2 ps (SS) longer than
the ECO build's, and a top that balances against the mean takes it from
these views.

The timing models have the pins and arcs of the other builds, but their
delays come from this layout, so a top that was timed with the ECO build's
models must be timed again with these. The recovery build's netlist holds
the delay cells HB1xp67 to HB4xp67, which the top's own flow may bar. They
are part of the block and need no action of the top. Its static drop and
the cause of its rise are given in section 5.


12. Trial in a top
==================

The views of each build are tried in a top before they are handed over, in
the way that chip integration uses them. This section gives the plan of the
trial. Its results are given in section 13.

12.1 Wrapper
------------

The trial top ``psd_wrap`` holds one instance ``u_block`` of ``psd_top`` and
has a top port of the same name for every signal pin of the block. It is
written by ``tests/cases/timing/make_wrapper.py`` from the port list of the
RTL. The cells at the block's pins are given in the following table.

==================  =================================  ===================================
Block pins          Top cell                           Top load or source
==================  =================================  ===================================
3 clock pins        ``BUFx12f_ASAP7_75t_L`` from the   ideal clock at the top port
                    top clock port
888 other inputs    ``BUFx4_ASAP7_75t_L`` each, from   ideal edge at the top port
                    the top port
881 outputs         none, the pin drives the top port  4 fF on the top port
==================  =================================  ===================================

Every top net is a stub of 0.1 ohm from its driver to its load, written as
the top's own parasitics (``psd_wrap.spef``). Without it, the block's
networks read under ``u_block`` have no driver to join and lose the wire from
the pin to the first cell inside.

12.2 Top constraints
--------------------

The top constraints (``tests/cases/timing/psd_wrap.func.sdc`` and
``psd_wrap.shift.sdc``) hold the clocks of each mode at the top ports with
propagated latency, the uncertainty of the block's own constraints
(functional setup 28.3 ps on ``core_clk``, 30 ps on ``mesh_clk``, 300 ps on
``apb_pclk``, 300 ps in shift mode, hold 8 ps), the case analysis of
``scan_en`` and ``test_mode``, and the block's derates (0.95 and 1.05 on
every cell and wire, 0.90 and 1.10 on the SRAM macros). The port delays
count from an ideal edge at the top port, with the budgets of the interface
document and a top clock arrival of 240 ps late and 140 ps early on
``core_clk`` and ``mesh_clk`` and 57 ps and 34 ps on ``apb_pclk``. The same
file is read in both sessions of a comparison, so these figures move both
sides alike.

A top that uses the models keeps to the following rules, which the trial
top follows.

* Uncertainty is not part of any arc. The top applies its own once.
* Every arc of a model holds the block's derates, 0.95 early and 1.05 late
  on cells and wires, with the common clock path inside the block credited.
  The top holds the model cell at a derate of 1.0
  (``set_timing_derate -cell_delay 1.0`` on the model's cell) and applies no
  check derate, so nothing is derated twice. The models stand for the
  block's 5% of variation. A top that needs another figure inside the block
  times it flat.
* Each clock pin is driven by a ``BUFx12f_ASAP7_75t_L`` or a stronger
  buffer, with at most 60 ohm and 12 fF of wire to the pin. A model gives
  each clock pin the effective capacitance that this buffer sees on the
  routed clock net, at the model's corner, because a lumped load of the
  net's total capacitance slows the driver. On the recovery build at FF,
  the top's ``BUFx12f_ASAP7_75t_L`` took 10.9 ps on the total of 10.4 fF
  of ``core_clk`` (model, before this edit) and 9.4 ps on the routed net
  (flat), so the model placed the block's clock 1.5 ps late, and model hold
  at the outputs and setup at the inputs read 1.1 to 1.2 ps optimistic.
  Section 13.2 gives the error of weaker drivers.
* The resets are asynchronous. The models carry no arc on them, and the top
  keeps to the budget of section 7 from its reset source to each reset pin.
* The eight pins ``m_idx_tdata[31:24]`` carry the constant of their tie
  cell, which the top's timer propagates, except in the tile-number build,
  where they are timed as the other outputs.
* A path that leaves the block and comes back into it through the top, such
  as a scan chain joined through a top buffer, gets no credit for the clock
  path that its two ends share inside the block. The model reads it
  pessimistic by the block's own credit: 18.9 ps at FF and 32.6 ps at SS
  for ``scan_out[0]`` joined to ``scan_in[1]`` in the recovery build's shift
  mode (run 29). Such paths are timed flat where their margin is tight.

In the flat session, the block's own exceptions between its registers (the
crossing bounds of the register interface) apply with their objects under
``u_block``, and the session fails on any path inside the block that misses.

12.3 Comparison
---------------

For each build, corner (SS, TT and FF) and mode (functional and scan shift)
the wrapper is timed twice in fresh sessions of the layout tool under the
same top constraints: once with ``psd_top`` as its model of that corner and
mode, and once flat with the build's routed netlist and its parasitics
(``read_spef -path u_block``). The slack at each block pin is taken at a
pin that both sessions hold. For an input it is the output of the top's
driver, so it covers every check at the block's registers that the input
reaches. For an output it is the top port, the clock-to-output path at the
wrapper's load.

``scripts/compare_timing.py`` compares the two sessions pin by pin, for
setup and for hold. It fails where the model's slack is more than 1 ps
better than the flat slack (optimistic) or more than 5 ps worse
(pessimistic), where a pin has a figure on one side only, where a pin has
no figure on both sides and no rule of section 12.4 names it, and where a
file cannot be read in full.

12.4 Pins without timing
------------------------

Some pins carry no setup or hold check by design. Each is named by a rule
with its reason, and the comparison fails where such a pin has a figure.

=======================  ==============  =============================================
Pins                     Mode            Reason
=======================  ==============  =============================================
core_clk, mesh_clk,      both            clocks, which time every other pin
apb_pclk
scan_en, test_mode       both            constant by case analysis in each mode
core_rst_n, apb_presetn  both            asynchronous, into two-flop synchronizers
m_idx_tdata[31:24]       both            tied low inside the block (section 13), in
                                         every build but the tile-number build
apb_paddr[1:0]           both            not connected inside the block
=======================  ==============  =============================================

12.5 Abstract in a top
----------------------

The trial floorplan (``tests/cases/trial/trial.tcl``) places the abstract as
a fixed block at (12.48, 12.48) um in a die of 263.046 x 173.73 um. The
margin is 13 times 0.96 um, the least common multiple of the M4 to M9 track
pitches, so the top's tracks fall on the block's pins. A top must place the
block's origin on a multiple of 0.96 um from the origin of its M4 to M9
tracks. At a margin of 12.50 um the router found no access to any pin.

Every signal pin gets a top pin on the facing die edge, on its block pin's
layer and with its size. 1,687 stand in line with their block pin, the 81
pins of the APB bus stand 9.6 um west of theirs, so that their routes bend
and change layer in the margin, and the four pins of scan chains 2 and 3
stand on the opposite (south) edge, so that their routes must go round the
block. The top's own M8 and M9 supply wiring is drawn over every VDD and VSS
pin shape of the abstract as drawn (the narrow VDD pieces over the list
macros included) and joined to M8 rails in the north and south margins.
Every signal net is routed by the router, globally and in detail, on M4 to
M7 with no buffer.

For the regrid build the top lays its own supply as one pattern instead
(``TRIAL_SUPPLY=regular``). The session measures width, pitch, first offset
and net order from the abstract's M9 pin shapes and stops unless they form
one regular pattern. It then draws top M9 straps of that width and pitch
over the whole die height, 52 of each net, of which 47 lie exactly on the
block's pins, and top M8 rows at the same pitch where they stay 1.0 um
clear of the block's M8 obstructions (four full rows a net in the north and
south margins and 60 pieces beside the block), joined to the M9 straps by
V8 arrays. The westmost top VSS strap overlaps the block's outline by 0.12
um where the block has no M9 shape.

Each bar is shown by a report of the layout tool or by a walk of the layout
tool's database, and the session fails on any bar that is not met.

==============  ============================================================
Bar             Shown by
==============  ============================================================
ports           every top pin placed on its planned layer, edge and span
overflow        global route congestion table, 0 overflow
violations      detailed route, 0 violations, and the rule check of the
                whole top, supply included, 0 violations
routed          every net one piece from its top pin to the block pin
reached         every block pin touched by its net's wire
bends           every APB net changes layer in the margin
over_block      no top shape on M1 to M7 over the block beyond its pins
VDD, VSS        the top's own wiring walked shape by shape is one piece per
                net and joins every M9 pin shape of the block, every M8
                strap and every M8 landing under a joined strap; for the
                regrid build, every M9 pin shape under a top strap of its
                span, and the top's M8 at least 1.0 um from the block's M8
                obstructions
==============  ============================================================

The layout tool's own grid check (``check_power_grid``) runs too, but it
takes the block's pin shapes as joined inside the block, so it passes with a
strap left out, and the walk carries the supply bar. Each bar is seen to fail
on a fault of its own (``make handoff-trial-layout-bad``): a top pin moved
by 0.96 um, a strap left out, a blockage over a pin, a crowded margin, a
wire cut short of its pin, a wire run into the block, and an abstract
without its M1 to M7 obstructions, over which the router then cuts across
the block. The faults are tried on the recovery build's top and on the
regrid build's top with its regular supply.

``scripts/check_abstract.py`` compares the abstract with the block's GDS:
the outline, and every pin shape on its layer with its net's label. Signal
pins and the M9 supply shapes are compared on the GDS pin datatype. The GDS
holds no pin shape or label for the M8 supply straps, which the merge writes
from the DEF's special wiring, so these are compared on the drawing layer
with their net taken from the GDS net property. The check is seen to fail
on a copy of an abstract with one pin moved (``make check-abstract-bad``).

The regrid build's abstract declares only the M9 straps as supply pins,
which its GDS holds on the pin datatype with their nets' labels, and gives
the M8 straps as obstructions. Its supply pins are therefore compared as the
signal pins are (``--supply-pins strict``), with no drawing layer taken in
their place, and strict mode is seen to fail on an abstract that declares
the M8 straps as pins and on one that lacks an M9 strap. ``scripts/compare_pins.py``
shows that its 1,772 signal pins equal the recovery build's in name,
direction, layer and every rectangle; it is seen to fail on a copy with a
pin moved, missing, given a second rectangle, or turned round.


13. Results of the trial
========================

13.1 Runs
---------

The trial of release 1.2 ran in run 28 (see ``runs/``), on a clean checkout
with an empty build folder, after ``make signoff`` and ``make handoff``:
``make handoff-trial`` (the timing comparison, the trial layout and the
abstract check of all three builds), ``make handoff-trial-bad`` and ``make
handoff-trial-layout-bad`` (the spoiled cases) and ``make
handoff-trial-drivers`` (other clock drivers). Run 34, the release run of
release 1.3, ran the same steps with the regrid build added, and gave the
same results for the other three builds, file for file. The regrid build's
figures come from run 34, the others from run 28.

13.2 Timing models
------------------

Every comparison of the four builds, two modes and three corners met its
bars: 18 comparisons a build of 3,510 checks each (1,772 pins, setup and hold), and
34 checks without timing by the rules of section 12.4. The worst
differences of each build are given in the following table, as model slack
less flat slack. The run record gives them by mode, corner and interface.

========  ==================================  ==================================
Build     Worst optimistic (bar 1 ps)         Worst pessimistic (bar 5 ps)
========  ==================================  ==================================
frozen    +0.54 ps, apb_prdata[13] hold, SS   -2.59 ps, apb_paddr[11] hold, SS
ECO       +0.54 ps, apb_prdata[6] hold, SS    -2.25 ps, apb_paddr[10] hold, SS
recovery  +0.66 ps, scan_in[4] hold, TT       -3.19 ps, apb_paddr[4] hold, SS
regrid    +0.62 ps, s_pil_tvalid hold, TT     -2.18 ps, apb_paddr[5] hold, SS
========  ==================================  ==================================

Each model read in a fresh session of the layout tool without a warning,
and so did each top constraint file. The only warning of the sessions is
the layout tool's note that no LEF was read, since they time only. In every flat session the block's own
exceptions applied without a warning and no path inside the block missed.
The worst hold inside the block at FF was 3.96 ps (frozen), 5.36 ps (ECO),
4.55 ps (recovery) and 4.41 ps (regrid), against 4.0, 5.4, 3.4 and 4.4 ps
that sign-off reads for the block alone with an ideal clock at its pins.

Three spoiled inputs were refused: the recovery build's FF model with the
hold arc of ``s_pil_tdata[4]`` moved by 10 ps (optimistic by 10.57 ps), a
top that derates the model a second time (pessimistic by up to 7.39 ps at
``apb_pready``), and a model session that lost one pin. The comparison
script's own bad-input cases run in CI.

The error of other clock drivers is given in the following table, measured
on the recovery build in functional mode. A top that drives a clock pin
with one of these keeps the optimistic figure as extra margin.

=====================================  ==========  ==========  ==============================
Top clock driver                       Optimistic  Optimistic  Worst pin
                                       at SS       at FF
=====================================  ==========  ==========  ==============================
BUFx12f_ASAP7_75t_L at the pin         0.61 ps     0.63 ps     scan_in[3], scan_in[4] hold
BUFx12f_ASAP7_75t_L, 60 ohm, 12 fF     1.63 ps     1.18 ps     scan_in[3] hold
BUFx8_ASAP7_75t_L at the pin           2.00 ps     1.26 ps     s_pil_tlast hold (SS)
BUFx4_ASAP7_75t_L at the pin           5.26 ps     2.89 ps     s_pil_tlast hold
=====================================  ==========  ==========  ==============================

13.3 Abstract in a top
----------------------

The trial layout gave the same report for the three builds, whose abstracts
are equal byte for byte. Every bar passed, as the following table gives.

==============  ===========================================================
Bar             Figure
==============  ===========================================================
ports           1,772 of 1,772: 1,687 in line, 81 APB 9.6 um along the
                edge, 4 scan on the far edge
overflow        0 (3.22% of the capacity used)
violations      0 at the router's last iteration, 0 in the rule check of
                the whole top
routed          1,772 of 1,772 nets in one piece from top pin to block pin
reached         1,772 of 1,772 block pins touched by their net's wire
bends           81 of 81 APB nets change layer, 2 to 10 vias each, 320 in
                all
over_block      0 top shapes on M1 to M7 over the block; the four scan
                nets take 363 to 405 um of wire round it
VDD             one piece of 548 shapes and vias, joining 28 of 28 M9 pin
                shapes (the two narrow pieces among them), 82 of 82 M8
                straps and 6,381 of 6,381 M8 landings
VSS             one piece of 548 shapes and vias, joining 28 of 28 M9 pin
                shapes, 82 of 82 M8 straps and 6,383 of 6,383 M8 landings
==============  ===========================================================

Each of the seven faults failed its own bar, and the block placed at a
margin of 12.50 um failed the router (no access point for 1,914 pins). A
picture of the trial is ``runs/trial_top.png``.

The regrid build's trial, with the top's supply laid as one pattern, gave
the same figures for every signal bar. Its supply bars read as follows: the
measured pattern was 94 M9 pin shapes of 1.2 um, VDD at 1.44 um from the
block's origin, VSS 2.52 um after it and 5.04 um from a strap to the next of
its net; each net's top wiring was one piece of 474 shapes and vias joining
47 of 47 M9 pin shapes, each under a top strap of its own span; and the
top's M8 (four rows across the die and 60 pieces beside the block) kept at
least 1.086 um from the block's 22,270 M8 obstruction shapes. Each of the
seven faults failed its own bar on this top too. Its picture is
``runs/regrid_trial_top.png``.

The abstract agreed with the GDS in every build: the outline, and 1,774
pins (1,772 signal pins, VDD and VSS) with 14,756 rectangles, each equal to
one GDS shape. The signal pins and the M9 supply shapes matched on the pin
datatype with their labels. The M9 supply pins carry one label per net, and
the M8 straps have neither pin shapes nor labels in the GDS, so they were
matched on the drawing layer with the GDS net property (12,928 shapes).
The copy of the recovery abstract with ``apb_paddr[0]`` moved by 0.2 um
failed on that pin. The regrid build's abstract agreed with its GDS with the
supply pins held as strictly as the signal pins: 1,774 pins with 1,866
rectangles, of which 94 M9 supply rectangles on the pin datatype, each
equal to one GDS shape. Its 1,772 signal pins equal the recovery build's.

13.4 Parasitics
---------------

Sign-off's extraction of each build gave three equal files for SS, TT and
FF, so one SPEF serves every corner. On the recovery build, the flat timing
of the trial top with the flow's own extraction differed from that with
sign-off's by up to 15.2 ps at SS and 8.0 ps at FF at the ports (section
2), which is why the views carry sign-off's.

13.5 Release 1.9
----------------

Every build was laid out again in release 1.9 and tried in the top of
section 12 in run 79 (the tile-number build in run 81): 81 comparisons of 1,772 pins (3,510 to 3,528 checks
each, nine a build). Every trial top passed every layout bar, and no
model was optimistic by more than 0.75 ps. 58 comparisons passed, and 23
found one pin each more pessimistic than the bar of 5 ps, in two groups:

* ``apb_psel`` hold in functional mode at SS and TT, by 5.18 to 7.26 ps,
  in the frozen, ECO, recovery, regrid, low-power and compact builds. At
  SS in the frozen build the model gives the falling edge a hold slack of
  0.26 ps, where the flat netlist's worst falling path has 12.32 ps and
  its worst path of either edge 6.57 ps. The cause was not traced.
* ``m_idx_tready`` setup in shift mode at SS, TT and FF, by 7.02 to
  16.31 ps, in the recovery, regrid, low-power and compact builds, the
  fault of section 16 in four builds. The flop whose scan enable moved
  the arc in release 1.7 moves it by 0.00 ps in the low-power and regrid
  builds of release 1.9, and the cause was not traced again.

Both read the pin tighter than it is, never looser, so a top that times
with the models keeps a margin there. The speed grade, spare and
tile-number builds passed every comparison. The worst differences are
given in the following table, as model slack less flat slack.

===========  ======================================  =============================================
Build        Worst optimistic (bar 1 ps)             Worst pessimistic (bar 5 ps)
===========  ======================================  =============================================
frozen       +0.53 ps, mesh_in_data[237] hold, SS    -6.31 ps, apb_psel hold, functional, SS
ECO          +0.54 ps, mesh_in_data[4] hold, SS      -6.30 ps, apb_psel hold, functional, SS
recovery     +0.61 ps, scan_in[5] hold, TT           -12.41 ps, m_idx_tready setup, shift, SS
regrid       +0.50 ps, apb_pwdata[2] setup, SS       -16.31 ps, m_idx_tready setup, shift, SS
speed grade  +0.63 ps, scan_in[6] hold, TT           -0.60 ps, mesh_out_data[279] hold, SS
spare        +0.60 ps, mesh_in_ctrl[18] hold, TT     -0.58 ps, mesh_out_data[209] hold, SS
tile number  +0.60 ps, mesh_in_ctrl[18] hold, TT     -0.58 ps, mesh_out_data[209] hold, SS
low power    +0.55 ps, s_pil_tuser[4] hold, TT       -12.10 ps, m_idx_tready setup, shift, SS
compact      +0.75 ps, m_bev_tready hold, TT         -12.19 ps, m_idx_tready setup, shift, SS
===========  ======================================  =============================================


14. Speed grade
===============

The speed grade is the regrid build's recipe on a netlist synthesized for
a core clock of 800 ps (Euskirchen-PSD specification, section 15). Its LEF
abstract is the regrid build's, equal byte for byte, which ``make
check-abstract`` requires, so a top that places the regrid build places the
speed grade on the same site with the same signal routing and supply grid.
Every other view is the speed grade's own: its netlist, parasitics, GDS,
timing models and stand-alone constraints. A top reads the models and
constraints of the build that matches its core clock, as given in the
following table.

========================  ==================  ==========================================
Top's core_clk period     Build               Views that the top reads
========================  ==================  ==========================================
943 ps to 4 ns            low-power build     ``build/psd_top_lowpower/handoff/``
800 ps to 4 ns            speed grade         ``build/psd_top_fast/handoff/``
below 800 ps              none                the block is not signed off there
above 4 ns                none                the interface document's access and reset
                                              timing does not hold there
========================  ==================  ==========================================

Both builds are signed off at their own period only. A top between 800 and
943 ps takes the speed grade, and a top at 943 ps may take either. The
speed grade's constraints keep every budget as a percentage of the period,
so its stand-alone files give the port delays at 800 ps, and a top that
runs slower scales them as the interface document gives them. The mesh
clock, the APB clock and scan shift are the same for both builds.

14.1 Clock insertion and port timing
------------------------------------

The speed grade's clock insertion delay is given in the following table in
the form of section 3.1, as mean (min to max) in ps.

==============  =====================  =====================  =====================
Clock pins      SS                     TT                     FF
==============  =====================  =====================  =====================
core_clk        218.4 (206.6-227.7)    164.4 (156.3-172.4)    134.4 (128.0-143.2)
core_clk SRAMs  (141.1-148.7)          (106.4-112.9)          (87.2-93.8)
mesh_clk        199.9 (189.0-227.6)    155.2 (144.8-177.1)    130.2 (120.1-149.1)
apb_pclk        83.7 (78.6-84.9)       63.2 (60.3-64.3)       51.6 (49.4-52.5)
==============  =====================  =====================  =====================

On the mean at SS, the core tree is 7.6 ps later than the regrid build's
and the APB tree 38.5 ps later. The mesh tree spreads wider, because its
upper buffers are placed in the fences (specification, section 15.3), and
its west stage is clocked ahead of the east stage. The mean arrivals A of
section 3.2 are 237.72, 176.50 and 142.62 ps for ``core_clk``, 220.54,
167.76 and 138.34 ps for ``mesh_clk``, and 97.29, 72.17 and 57.86 ps for
``apb_pclk``, at SS, TT and FF.

Most input ports of the speed grade have a delay cell as their buffer
(specification, section 15.5). These cells are part of the block and of
its models, so a top changes nothing for them. ``core_rst_n`` reaches its
synchronizer with 493.2 ps of slack at SS against the bound of one core
period.

14.2 Trial
----------

The speed grade went through the trial of section 12 in run 39, its top
constrained at 800 ps (``tests/cases/timing/psd_wrap_fast.*.sdc``). The
models agreed with the flat netlist in all 6 comparisons of 3,510 checks,
with 34 checks without timing by rule and no fault. The model was at most
0.70 ps optimistic (``mesh_in_data[314]`` hold at TT) and at most 4.70 ps
pessimistic (``apb_paddr[5]`` hold at SS), against the bars of 1 and 5 ps.
The pessimism at the APB inputs is the largest of the five builds (2.18 ps
in the regrid build), because the APB tree is longer. The abstract agreed
with the GDS with the supply pins held strictly, 1,774 pins with 1,866
rectangles, and the trial top placed, supplied and routed it with every
bar passed, as for the regrid build.

14.3 Supply
-----------

The speed grade's static drop is 7.46 mV on VDD and 6.43 mV on VSS at
its workload's 89.7 mW, so a top has 11.44 mV of VDD and 12.47 mV of VSS
left of 3% of 0.63 V, against 11.57 and 12.25 mV with the regrid build.


15. Spare and tile-number builds
================================

The spare build is the speed grade with 369 spare cells in ten clusters
and their 53 tie cells, placed after the clock tree (Euskirchen-PSD
specification, section 16). The tile-number build is a metal-only ECO on
the spare build's routed database: it wires 62 spares into an 8-bit
counter that drives ``m_idx_tdata[31:24]`` with the tile number of each
index entry (Euskirchen-PSD interface, section 3.4), and changes no cell,
place or base layer. Both run ``core_clk`` from 800 ps to 4 ns with the speed
grade's constraints, and their LEF abstracts are the regrid build's,
equal byte for byte, so a top places either on the regrid build's site
with the same signal routing and supply grid. A top takes the build by
what it needs, as given in the following table.

=========================================  ===================  ==========================================
Top needs                                  Build                Views that the top reads
=========================================  ===================  ==========================================
tile number on the index stream            tile-number build    ``build/psd_top_tile_number/handoff/``
spare cells for a later change in metal    spare build          ``build/psd_top_spare/handoff/``
neither, core clock 800 ps to 4 ns         speed grade          ``build/psd_top_fast/handoff/``
=========================================  ===================  ==========================================

The spare build's views differ from the speed grade's only as its cells
and wires do, and its ports behave the same. The tile-number build's
views differ at three groups of pins:

* ``m_idx_tdata[31:24]`` are clocked outputs of ``core_clk`` with the
  port budget of the index stream (45%), where the other builds carry a
  constant. Each is driven by a spare inverter through its own wire,
  so its pin capacitance in the models is 3.1 to 4.6 fF. A top that tied
  these bits off or took them as constant must time them.
* ``m_idx_tready`` reaches the new counter through a spare delay cell as
  well as its own buffer, so its pin capacitance rises by about 4.0 fF
  (5.10 fF against the spare build's 1.08 fF at SS) and
  its models gain the counter's setup and hold arcs.
* Scan chain 0 holds eight more flops (1,330), as the interface document
  gives.

The hand-off folder of the tile-number build also holds its change record,
``eco_changes.txt``: the cells added, removed, resized and moved (each 0),
the spares used by master, the nets routed again and the new nets. The
masks that differ from the spare build's GDS are M1 to M7 and V1 to V6,
and no base layer differs (``make check-masks``).

The two builds went through the trial of section 12 in run 46, at 800 ps.
The spare build's models agreed with its flat netlist in all 6
comparisons, as the speed grade's did. The tile-number build's compared
3,526 checks each, 16 more than the other builds because the eight index
bits are timed, with 18 without timing by rule, and no fault; its
``m_idx_tready`` setup and hold agreed within 0.8 ps and the eight new
outputs within 0.8 ps. Both abstracts agreed with their GDS with the
supply pins held strictly, and the trial top placed, supplied and routed
each with every bar passed.

16. Low-power build
===================

A top with a core clock of 943 ps to 4 ns takes the low-power build in
place of the regrid build. Its LEF abstract is the regrid build's byte for
byte, so a top keeps its floorplan, signal routing and supply grid and
changes the rest of the views: the netlist, the parasitics, the GDS, the
timing models and the stand-alone constraints, all from
``build/psd_top_lowpower/handoff/``. The constraints are the regrid
build's, and the port budgets, clock periods, reset and scan rules of the
other sections hold unchanged. The regrid build stays signed off and may
still be taken.

The build differs from the regrid build in these points:

* Its RTL has 22 more clock gates (55 in all), on the clock pin of each of
  the ten SRAM macros, on the occupancy words, on the index unit's held
  entry and on the upper halves of the three event counters. Each opens on
  the cycles in which its registers or macro load, and its test enable is
  ``scan_en``, so scan shift reaches every flop as before.
* Its power on the workload at TT is 63.72 mW against 83.24 mW, mostly
  because the macros' views charge their clock energy only on the edges
  that a gate passes (Euskirchen-PSD specification, section 18.2). The
  static drop is counted with each macro at its fixed power, 1.14 % on VDD
  and 0.88 % on VSS.
* Its clock insertion and port timing come from its own tree; the models
  and stand-alone constraints give them, and the trial of section 12
  compares them with the flat netlist.
* Its scan enable stage drives the tree from a BUFx4 behind two delay
  cells. The time by which a top must settle ``scan_en`` before the capture
  edge and hold it after is given in section 8.1 and stays within the
  2.2 ns and 45 ps of that section.
* The scan chains keep their lengths and pin places (section 8), with the
  flops in the new tree's order.

In the trial of section 12 (release 1.9, run 79, section 13.5) the
abstract was placed, supplied and routed with every bar passed. The scan
shift models read the setup of ``m_idx_tready`` 12.1, 8.8 and 7.0 ps
pessimistic at SS, TT and FF, over the trial's bar of 5 ps, and the
functional models the hold of ``apb_psel`` 7.3 and 5.7 ps pessimistic at
SS and TT; a top that times with the models sees those inputs as that
much tighter, never looser. On the layout of release 1.7 the shift
figures came from the layout tool's model writer, not from the block:
holding the scan enable of one flop off that input's paths at 1 moved the
arc by the same amounts while no timed path moved (``make
handoff-model-probe``, run 65). On the layouts of release 1.9 that flop
moves the arc by 0.00 ps, and the cause was not traced again. A top that
times shift flat, or allows 17 ps at this one input, is not affected;
shift runs at 100 MHz with about 4.8 ns of slack on the input.


17. Compact build
=================

A top with a core clock of 943 ps to 4 ns that needs the smaller area
takes the compact build: the low-power build's netlist and RTL (section
16) laid out in a die of 224.208 um by 140.130 um (31,418 um²) instead of
238.086 um by 148.770 um. Its views are in
``build/psd_top_compact/handoff/`` and are its own. A top changes these
from the regrid or low-power build:

* The outline, so its floorplan gives the block a smaller placement and
  its own keep-out. The aspect ratio stays 1.6.
* The pin positions. Every port keeps its edge, its layer and its place
  in the order of its edge, so a top's buses keep their order (the
  hand-off compares the abstract with the regrid build's by
  ``scripts/compare_pins.py --order``). The mesh pins stay within the
  macro rows (y 23.76 to 117.84 um) at the same step of 0.173 um; the
  north and south pins move with the channels and the center column
  (specification, section 19.6).
* The supply straps: 44 M9 straps of 1.2 um a net, VDD centred at
  x 2.484 + 5.04 k um and VSS at x 5.004 + 5.04 k um for k = 0 to 43, over
  the core's height. They are the supply pins of the abstract, and the
  M8 straps in the bands are obstructions. A top continues the pattern
  with its first VDD strap 1.884 um east of the block's west edge,
  measured to the strap's edge.
* The timing models, the stand-alone constraints and the parasitics,
  which come from its own tree: the mean arrival A of section 3.2 of
  ``core_clk`` is 234.46 ps at SS and 137.74 ps at FF, and of
  ``mesh_clk`` 229.57 and 141.49 ps.
* The ``scan_en`` figures: the tree has 275 buffers and inverters, two
  of them delay cells, and its settle and hold times are given in section
  8.1, within the 2.2 ns and 45 ps of that section.

In the trial of section 12 (release 1.9, run 79, section 13.5) the
compact build's abstract was placed, supplied and routed with every bar
passed, and its models agreed with the flat netlist in four of nine
comparisons. Its shift models read ``m_idx_tready`` setup 12.2, 9.0 and
7.3 ps pessimistic at SS, TT and FF, and its functional models
``apb_psel`` hold 6.9 and 5.6 ps pessimistic at SS and TT.

The port budgets, clock periods and uncertainties, the reset and scan
rules, the chain lengths and the test modes are those of the other
builds. The scan pins of core chains 0 to 5 sit at new positions but in
the same order among the north pins.
