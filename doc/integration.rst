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

The block is handed over as two builds. The frozen build is the routed
database that passed sign-off in run 07 (see ``runs/``). The ECO build is the
same database after the kit-update ECO. ``make handoff-frozen`` writes the
views of the frozen build into ``build/psd_top/handoff/``, ``make
handoff-eco`` writes those of the ECO build into
``build/psd_top_eco/handoff/``, and ``make handoff`` writes both.

Unless a figure names another source, it was measured by ``make
handoff-frozen`` on the routed database of run 07, in the layout tool, with
the parasitics that the flow extracted (``psd_top.spef``). The sign-off run
extracts its own parasitics, so its figures can differ by some picoseconds.
Timing that rests on the SRAM macros is an estimate, because their timing
views are typical only.


2. Views
========

The views of one build are listed in the following table.

=================================  ================================================  =============================================
File                               Content                                           Left out
=================================  ================================================  =============================================
psd_top.gds                        layout of the routed block, standard cells        layout of the SRAM macros, which stay empty
                                   merged                                            cells (the platform has none)
psd_top.lef                        abstract: outline, 1,772 signal pins, VDD and     obstructions above M7
                                   VSS pins on the M8 and M9 straps, M1 to M7
                                   blocked over the whole outline
psd_top_SS.lib, _TT.lib, _FF.lib   timing model of the functional mode, one corner   crossing bounds, arcs of m_idx_tdata[31:24],
                                   each                                              scan shift mode
psd_top.v                          routed netlist                                    taps, decap and filler cells
psd_top.spef                       parasitics extracted by the flow                  corner dependence (one set for all corners)
psd_top.func.sdc                   stand-alone functional constraints, 3.2
psd_top.shift.sdc                  stand-alone scan shift constraints, 3.2
eco_changes.txt                    ECO build only: count of changed instances
=================================  ================================================  =============================================

Each timing model is written in a session that holds its own corner's
libraries alone. It is timed from the functional constraints without
``set_driving_cell``, so its clock arcs start from an ideal edge at the
clock pin (section 3.1), and the top times its own driver of each clock
pin. Two warnings come with the models:

* The model writer warns that it leaves out every exception given with
  ``-to`` or ``-through``. In the project's constraints these are the
  crossing bounds between ``apb_pclk`` and ``core_clk`` and their hold
  exclusions. Each of them starts at a register inside the block, so no arc
  at the ports depends on them, and the crossings themselves are not part
  of any model.
* The index byte ``m_idx_tdata[31:24]`` is constant 0 and driven by tie
  cells, so its eight pins have no arcs, and a tool that reads a model warns
  that they have no timing group.

The abstract blocks M1 to M7 over the whole outline, so the top routes no
signal across the block. Above M7 it holds only the supply pins (section 5),
and the top's M8 and M9 may pass over the block between them.

The check step of ``make handoff`` finds every view present and not empty,
reads the abstract back (1,772 signal pins, supply pins VDD and VSS), reads
each model back (1,772 pins and 3,524 arc sets at each corner), and reads
each constraint file back as section 3.2 describes. It fails on a missing
view, a pin count that differs, a constraint file that was not read back
after it was written, and, for the ECO build, a missing
``eco_changes.txt``.


3. Clocks and port timing
=========================

3.1 Insertion delay
-------------------

The clock insertion delay of each clock, from an ideal edge at its pin to
the clock pins of its flops, is given in the following table. It is taken
midway between the early and the late arrival at each flop, as the port
budgets count it. The SRAM clock pins are listed apart, because they are
clocked ahead of the flops on purpose (specification, section 6.2).

==========  ================  ======  ========  =========  ========
Clock       Clock pins        Corner  Min (ps)  Mean (ps)  Max (ps)
==========  ================  ======  ========  =========  ========
core_clk    7,931 flops       SS      211.3     221.5      232.5
core_clk    7,931 flops       TT      158.5     165.9      171.7
core_clk    7,931 flops       FF      127.8     134.7      141.3
core_clk    10 SRAM macros    SS      151.8                167.4
core_clk    10 SRAM macros    TT      112.6                125.1
core_clk    10 SRAM macros    FF      90.0                 102.0
mesh_clk    1,088 flops       SS      210.1     218.0      228.2
mesh_clk    1,088 flops       TT      161.3     166.6      178.4
mesh_clk    1,088 flops       FF      133.4     138.0      151.2
apb_pclk    79 flops          SS      44.1      44.5       44.9
apb_pclk    79 flops          TT      33.3      33.6       34.1
apb_pclk    79 flops          FF      27.3      27.6       28.0
==========  ================  ======  ========  =========  ========

A top balances its clock tree against the mean. The timing models are
written in the same sessions, from the same ideal edge.

3.2 Port budgets and stand-alone constraints
--------------------------------------------

Every port budget of the interface document counts from the mean clock
arrival at the block's flops, at the corner being timed. An input with a
budget of 40% may change until 40% of the period after that mean, and never
before it (minimum delay 0). An output with a budget of 45% is valid 45% of
the period before the next mean arrival, and holds its value until that
mean arrival. The project's constraints express this with a reference
register whose clock arrival is nearest the mean.

The hand-off constraints ``psd_top.func.sdc`` and ``psd_top.shift.sdc``
stand alone. They source no file of the sign-off installation, set the clocks propagated, and give each
port delay as a figure of the routed build:

* input delay = budget + A, and output delay = budget - A,
* A = mean clock arrival at the flops behind the driving cell that the
  constraints assume (``BUFx4_ASAP7_75t_L`` on every input, clocks too),
* -max figures take A at SS, and -min figures take A at FF.

The values of A are given in the following table. They exceed the means of
section 3.1 by the delay of the driving cell at the clock pin.

==========  ===========  ===========
Clock       A at SS      A at FF
==========  ===========  ===========
core_clk    241.12 ps    143.03 ps
mesh_clk    237.99 ps    146.42 ps
apb_pclk    56.81 ps     33.36 ps
==========  ===========  ===========

The sign-off run of run 07 gave a clock latency figure of 241.8 ps for the
block, against 241.12 ps here. Both modes gave the same values of A.

Each constraint file is read back at SS and at FF in a fresh session, which
reads the libraries of that corner, ``psd_top.v``, ``psd_top.spef`` and the
file alone, as a top would. All four reads gave no warning. The worst slacks
at the ports in those sessions, against those of the project's own
constraints on the same layout, are given in the following table.

===============================  =====================  ====================
Check (functional mode)          Project constraints    Hand-off constraints
===============================  =====================  ====================
setup at SS, paths from inputs   162.1 ps               181.1 ps
setup at SS, paths to outputs    111.3 ps               118.7 ps
hold at FF, paths from inputs    6.0 ps                 8.7 ps
hold at FF, paths to outputs     22.3 ps                29.9 ps
hold at SS, paths from inputs    20.5 ps                -40.9 ps
hold at SS, paths to outputs     52.0 ps                103.5 ps
===============================  =====================  ====================

The scan shift mode gave the same hold figures. The hand-off figures are
less pessimistic than the project's by up to 19 ps at their own corners,
because the timer derates the clock arrival at the reference register (late
at launch, early at capture), while A is the mean without derates. At SS,
the -min figures of FF make input hold pessimistic by the change in A
(98.1 ps on ``core_clk``), which gives the negative figure above, and output
hold optimistic by the same amount. Hold must therefore be read at FF with
these files, and setup at SS.

3.3 Hold margin at the ports
----------------------------

The worst hold slack at the ports at FF, timed with the project's
constraints, is given for each interface in the following table. The scan
shift mode gave the same figures. Inputs start at the port and end at a
register, outputs start at a register and end at the port.

=========  =======  ==========================  =======  ==========================
Interface  Inputs   Worst input                 Outputs  Worst output
=========  =======  ==========================  =======  ==========================
ingress    16.7 ps  s_pil_tdata[4]              42.1 ps  s_pil_tready
egress     21.3 ps  m_idx_tready                22.3 ps  m_idx_tdata[11]
mesh       12.7 ps  mesh_in_data[483]           32.3 ps  mesh_out_data[2]
APB        6.0 ps   apb_paddr[3]                40.7 ps  apb_prdata[13]
scan       6.0 ps   scan_in[7]                  22.3 ps  scan_out[2]
=========  =======  ==========================  =======  ==========================

The resets have no hold check, and ``scan_en`` and ``test_mode`` are
constant in each mode. An input margin is the time by which the input may
change before the mean clock arrival A at FF. An output margin is the time
left at FF for the receiving register's hold time plus any lateness of its
clock against A. The sign-off run of run 07 gave an output hold slack
of 39.4 ps at FF (``scan_out[7]``), and these figures, at 22.3 ps, are the
more pessimistic.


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

The static drop of run 07 is given in the following table. It was computed
with every M9 strap as an ideal feed point, because no bump plan is given,
and with the specification's power of 3.5 mW for each 64x256 macro and
1.5 mW for each 256x32 macro, so it is an estimate and the drop of the block
alone.

=====  ==========  ============  ===================  ======================
Rail   Drop        Of 0.63 V     Worst point (um)     Left for the top (3%)
=====  ==========  ============  ===================  ======================
VDD    9.68 mV     1.54%         (236.817, 27.81)     9.22 mV
VSS    8.93 mV     1.42%         (230.796, 123.66)    9.97 mV
=====  ==========  ============  ===================  ======================

Sign-off reports these drops as 1.38% and 1.28%, because its drop analysis
takes a supply of 0.70 V. Over the center column, between x 115 and 125 um,
the worst drop is 5.28 mV on VDD and 3.45 mV on VSS.

The limit of 3% per rail (18.9 mV) holds for the chip as a whole, and the
drops of the two levels add. The top's own drop down to the M9 straps must
therefore stay within the last column.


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
together with the other (specification, section 3.4). A reset of one domain
leaves the other domain and the mesh bus running.

Inside the block each reset passes a two-flop synchronizer. Edges are
counted from the first rising edge of the domain's clock that samples the
port's new level (interface document, section 6.1). The domain's handshake
outputs go low at edge 2 after the port falls, so no transfer completes from
edge 3 on. They can rise again at edge 2 after the port rises, so the first
transfer completes at edge 3. A transfer presented in the first cycle after
release waits and then completes normally. After both resets are released together, an access
to a core register can end with an error until ``CORE_STATE`` reads 0.

The constraints bound the path from each reset pin to its first
synchronizer stage by one period of the domain's clock (943 ps and 10 ns)
and give it no hold check. In test mode the synchronizers are bypassed, and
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
has a budget of 50% of its chain's clock period. Only the shift mode is
constrained. Capture at the functional clock rates is not.


9. What was not checked
=======================

The abstract has not yet been placed in a top, and the models have not been
compared with timing of the netlist and parasitics inside a top. The
stand-alone constraints were read back in the layout tool only. No model is
written for the scan shift mode, and the constraint files hold no figures
for TT. The SRAM macros have typical timing views only and no layout, so
every figure that rests on them is an estimate, and a top must merge their
layout into the GDS itself.


10. ECO build
=============

The ECO build is the frozen build's routed database after the kit update
(specification, section 11), which bans drive-1 SLVT cells and AOI or OAI
cells of five or more inputs and raises the wire capacitance of M2 to M5 by
12%. Its views are written the same way, with the parasitics extracted by
the generated rules of the update, so its timing models and constraint
figures are those of the updated kit. The cell libraries are the kit's.

The build differs from the frozen one in two BUFx2 hold buffers, on the scan
inputs of ``u_occupancy.occupied_q[175]`` and ``u_occupancy.occupied_q[192]``,
and in the fill and wiring around them. No instance is removed, resized or
moved, none is banned, and the macros, pins, outline and supply wiring are
those of the frozen build. ``eco_changes.txt`` beside the views gives the
count: 2 of 43,417 standard cells. The following table gives the figures of
the ECO build that a top uses, measured by ``make handoff-eco`` in the
release run (run 13, commit 393f586).

===============================  ===========  ===========  ===========
Figure                           SS           TT           FF
===============================  ===========  ===========  ===========
core_clk insertion, mean (ps)    222.9        166.9        135.4
core_clk insertion, min-max      211.8-235.1  159.2-173.5  128.4-141.6
SRAM clock pins, min-max (ps)    152.4-168.6  113.0-125.9  90.3-102.3
mesh_clk insertion, mean (ps)    218.6        167.1        138.4
apb_pclk insertion, mean (ps)    44.9         33.9         27.7
===============================  ===========  ===========  ===========

The insertion delays are 0.3 to 1.4 ps longer than the frozen build's,
because the clock wires on M2 to M5 carry more capacitance. Port hold at FF
is 6.1 ps on the worst input (``scan_in[7]``) and 23.0 ps on the worst
output (``m_idx_tdata[11]``). A top that was balanced against the frozen
views takes the ECO views without a change of its tree.


11. Recovery build
==================

The recovery build is a second layout of the frozen netlist under the updated
kit (specification, section 13). It has the die, pins, pin order, macro
places and supply wiring of the ECO build, which sign-off and the project's
floorplan check confirm, so the ECO build's LEF abstract fits it and a top
can take it in place of the ECO build without a change of floorplan. Its
netlist, SPEF, timing models and constraint figures are its own, written by
``make handoff-recovery`` from its layout, with the parasitics extracted by
the updated kit's rules.

It differs from the ECO build in the following ways. Hold repair uses the
kit's LVT delay cells (HB1xp67 to HB4xp67) as well as buffers, and the build
holds 1,135 hold cells against 7,083 in the ECO build. The scan chains have
the same ports and lengths (section 8), but each chain follows the clock
tree, so its flops and their order differ. The clock gates of each unit
stand together, so the gated branches are built from other places. The
following table gives the figures that a top uses, measured by
``make handoff-recovery`` on the build of run 20.

===============================  ===========  ===========  ===========
Figure                           SS           TT           FF
===============================  ===========  ===========  ===========
core_clk insertion, mean (ps)    214.8        161.0        130.8
core_clk insertion, min-max      205.2-225.6  153.2-167.5  123.8-137.6
SRAM clock pins, min-max (ps)    137.5-143.1  104.7-107.5  85.1-88.2
mesh_clk insertion, mean (ps)    217.4        167.7        140.3
apb_pclk insertion, mean (ps)    44.9         34.2         28.2
===============================  ===========  ===========  ===========

The ``core_clk`` insertion is 4.6 ps (FF) to 8.1 ps (SS) shorter than the ECO build's, and a
top that balances against the mean takes it from these views. Port hold at
FF, timed with the project's constraints, is 5.5 ps on the worst input
(``scan_in[7]``) and 22.5 ps on the worst output (``m_idx_tdata[16]``). By
interface it is 10.6 ps on the ingress inputs, 11.7 ps on ``mesh_in``,
5.7 ps on the egress ready inputs and 5.8 ps on the APB inputs. These are
the margins that a top should keep when it times the block flat.

The timing models have the pins and arcs of the other builds (1,772 pins and
3,524 arc sets at each corner), but their delays come from this layout, so a
top that was timed with the ECO build's models must be timed again with
these. The recovery build's netlist holds the delay cells HB1xp67 to HB4xp67,
which the top's own flow may bar. They are part of the block and need no
action of the top.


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

The timing model applies the top's settings in the following way.

* Uncertainty is not part of the model's arcs. The top applies its own once.
* The model's setup and hold arcs hold the block's derates, because the
  model is written from the block's constraints with their derates. The top
  applies no check derate, so they are not derated twice.
* The model's clock-to-output arcs hold no derate. The top's global cell
  derate applies to the model cell as to any other cell, which gives the
  block's 0.95 and 1.05 on the whole path.
* Common-path pessimism inside the block is removed when the model is
  written. In the trial no top register shares a clock path with the block,
  so the top removes none on either side.
* The models are written with an ideal edge at each clock pin and no
  driving cell (section 2). The top times its own clock driver.

Three points of how the models are written follow from the trial.

* A model gives each clock pin the total capacitance of the block's clock
  net, while a driver in the top sees the net's resistance shielding part
  of it. At FF the top's ``BUFx12f_ASAP7_75t_L`` took 10.9 ps on the
  model's lumped load of 8.65 fF and 9.4 ps on the routed net, so the
  model placed the block's clock 1.5 ps late, and model hold at the
  outputs and setup at the inputs read 1.1 to 1.2 ps optimistic. Each
  model therefore gives its clock pins the effective capacitance that a
  ``BUFx12f_ASAP7_75t_L`` sees on the routed net, at the model's corner.
* The reset pins are asynchronous into two-flop synchronizers. The block
  bounds the path from each reset pin to its first stage by one period with
  the clock latency ignored, which a setup arc of a model cannot express
  (such an arc counts the latency, and read 120 ps optimistic at FF). The
  models are therefore written with the resets as false paths and carry no
  arc on them, and the integration notes give the bound that the top keeps
  to the reset pin.
* The eight pins ``m_idx_tdata[31:24]`` are driven by tie cells inside the
  block. The models give them the constant function of their tie cell, so
  that the top's timer propagates the constant.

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
m_idx_tdata[31:24]       both            tied low inside the block (section 13)
apb_paddr[1:0]           both            not connected inside the block
=======================  ==============  =============================================

12.5 Abstract in a top
----------------------

The trial floorplan (``tests/cases/trial/``) places the abstract as a fixed
block in a die with a margin of 12 um on every side. Every signal pin gets
a top pin on the facing die edge, on the same layer and at the same
position along the edge, so that each top wire runs straight. The top's own
M8 and M9 supply wiring joins every VDD and VSS pin shape of the abstract as
drawn, the narrow VDD pieces over the list macros included. Every signal net
is routed by the router, globally and in detail, with no buffer. The bars
are no router violation, every net routed, every block pin reached, no top
wire on M1 to M7 over the block, and each supply net one connected piece
that includes the block's pins. Each bar is shown by the layout tool's own
report. A separate check (``scripts/check_abstract.py``) compares the
abstract with the block's GDS: the outline and every pin shape on its layer
with its net's label.
