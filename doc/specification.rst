.. ==========================================================================
.. specification.rst : design, floorplan and clocking of psd_top
.. ==========================================================================

==============================
Euskirchen-PSD specification
==============================

1. Design
=========

Euskirchen-PSD is the pillar scatter and BEV downsampling unit of the lidar
perception NPU. It sits between the pillar-feature engine and the BEV
backbone. Pillars arrive grouped by 16x16 BEV tile, at most 256 listed per
tile, each with 32 INT8 features, a cell address and a 16-bit pillar ID. The
block scatters them into a tile buffer, merges pillars that share a cell by
feature-wise signed maximum, and sends every closed tile out as an 8x8 grid of
masked 2x2, stride-2 maxima. The tile's list of pillar IDs and cells is
streamed beside it for the detection head. The block also carries the NPU
mesh bus from west to east through exactly two register stages.

The design is one flat level, ``psd_top``, in ASAP7 at 1.06 GHz, with ten SRAM
macros. Its sizing parameter is ``MERGE_LANES``, the width of each bank's
merge datapath in features. It is 32 in the built design, and 16 is the only
other legal value.

Each cell address {row[3:0], col[3:0]} is steered to bank {row[0], col[0]} at
word {row[3:1], col[3:1]}, so that every 2x2 pooling window is the same word
in all four banks. A bank holds one cell of 32 features in each word of a
64x256 macro, and a ping-pong pair of macros lets one tile fill while the
previous one is pooled.


2. Interfaces
=============

The ports, stream formats, registers and reset behaviour at the ports are
given in the Euskirchen-PSD interface document. The block has three
AXI4-Stream interfaces on ``core_clk`` (pillar ingress as a slave on the south
edge, BEV egress and index stream as masters on the north edge), the mesh bus
on ``mesh_clk`` (in on the west edge, out on the east), an APB3 completer on
``apb_pclk`` and the scan ports, all on the north edge except as stated.

Every core and mesh input and output is registered at the port. The two
``tready`` inputs of the master streams are the exception. A registered
``tready`` would tell the output stage of a taken beat one cycle late, so the
stage would drop or repeat a beat or run at half rate. Each of them drives the
enable of its stream's output register through one gate instead.


3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The three clocks are mutually asynchronous, and the only crossing is between
the APB and core domains. The setup uncertainty is 3% of each period. The
figures of each clock are given in the following table.

==========  ==================  =================  ===================================
Clock       Setup uncertainty   Hold uncertainty   Load
==========  ==================  =================  ===================================
core_clk    28.3 ps             8 ps               about 9,000 flops and 10 macros
mesh_clk    30 ps               8 ps               1,088 flops in two columns
apb_pclk    300 ps              8 ps               about 400 flops
==========  ==================  =================  ===================================

The periods are given in the Euskirchen-PSD interface, section 1.

3.2 Modes
---------

The block has three modes. In ``func`` the clocks run at their functional
periods and ``scan_en`` and ``test_mode`` are 0. In ``shift`` ``scan_en`` and
``test_mode`` are 1 and the tester drives every clock at 100 MHz. In
``capture`` ``test_mode`` is 1, ``scan_en`` is timed, and the tester gives
one clock pulse to one domain (section 17). Each mode has its own constraint
file, and the capture file is read after the shift file.

3.3 Resets
----------

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously at their ports.
Each passes a two-flop synchronizer (``u_core_rst_sync``, ``u_apb_rst_sync``)
whose output resets the control flops of its domain synchronously, because no
ASAP7 scan flop has an asynchronous reset. Datapath flops are not reset. In
test mode the synchronizers are bypassed so that the tester controls reset
directly.

The handshake outputs ``s_pil_tready``, ``m_bev_tvalid``, ``m_idx_tvalid``
and ``apb_pready`` are ANDed with their domain's synchronized reset. They
therefore fall at the edge at which that reset asserts, two clock edges after
the port, and no port completes a transfer once the logic behind it is in
reset (Euskirchen-PSD interface, section 6.1).

A reset of one domain leaves the other domain and the mesh bus running. The
effect of each reset on the design is given in the following table.

============  ==================================================================
Reset         Effect
============  ==================================================================
core_rst_n    Both tile buffers are marked free and their occupancy is cleared.
              The index store is emptied, the ingress, pooling and index
              streamer return to idle, the counters and ``list_overflow`` are
              cleared, and the core side of the register handshake drops its
              acknowledge. A tile partly received is dropped. The APB side sees
              ``core_in_reset`` through a synchronizer and answers core register
              accesses with an error.
apb_presetn   SCRATCH is cleared, the APB state machine returns to idle and the
              request to the core is withdrawn. The core side drops its
              acknowledge when it sees the request fall. The APB side raises a
              new request only after the synchronized acknowledge is low, so a
              handshake left over from a reset never completes a new access.
============  ==================================================================

The mesh stages have no reset. Their outputs are the inputs of two
``mesh_clk`` edges earlier, whatever the resets do, so no beat is lost when a
neighbour leaves reset one edge apart from this block.

3.4 Minimum reset length
------------------------

Each reset must be long enough for every clock and handshake that it has to
clear. The slowest clock in both cases is ``apb_pclk`` (10 ns).

``core_rst_n`` must stay low until the APB side has seen ``core_in_reset``,
because that is how a waiting core register access is aborted and its request
withdrawn before the core could answer it again. The core synchronizer takes
two core edges (1.9 ns). The first APB synchronizer flop can lose one
``apb_pclk`` edge to metastability, and the signal then needs two more edges
through the synchronizer. The APB side has therefore seen the reset no later
than 1.9 ns + 3 x 10 ns = 31.9 ns after the port falls. Rounded up to whole
APB periods, ``core_rst_n`` must be low for at least 4 periods, 40 ns. This
also covers the three core edges that the core needs to enter reset. At the
slowest core clock that the Euskirchen-PSD interface allows (4 ns, section 1)
the two core edges take 8 ns and the APB side has seen the reset after
38 ns, so the 40 ns bound holds over that whole range.

``apb_presetn`` must cover the two synchronizer edges, the edge at which the
APB logic enters reset and one edge that can be lost to metastability. It
must be low for at least 4 ``apb_pclk`` periods, 40 ns.


4. Pipeline
===========

4.1 Units
---------

The units are listed below in data-flow order, with their flop count at 32
lanes as planned.

===============  ================================================================  =============
Unit             Function                                                          Flops
===============  ================================================================  =============
psd_ingress      port registers, skid buffer, void and TLAST handling, bank        600
                 steering, tile sequencing, index list write
psd_bank (x4)    issue stage with occupancy lookup, address and control of each    4 x 1,550
                 of its two macros, one read register per macro, forward and max
                 datapath of MERGE_LANES lanes, write driver
psd_occupancy    2 buffers x 4 banks x 64 bits, set at issue, cleared at release   512
psd_pool         two-level masked max tree, egress output register                 1,300
psd_index        list store of 512 entries on two macros, prefetch FIFO, stream    250
psd_tilectl      buffer state (filling, draining, pooling, free)                   100
psd_regs,        APB register file, counter snapshot handshake                     500
psd_cdc
psd_mesh         544 bits x 2 register stages, no reset                            1,088
===============  ================================================================  =============

4.2 Ingress and merge at 32 lanes
---------------------------------

There are no bank queues. The skid buffer of the ingress presents one pillar a
cycle to the issue stage of its bank, which looks up the cell's occupancy bit
for the current buffer. A pillar on a free cell is written in one bank cycle
and sets the bit. A pillar on an occupied cell is merged by read-modify-write.
The word is read at edge t, the read data is registered at edge t+1 in the
read register beside the macro, and the forward select and 8-bit signed
maximum feed the SRAM write data, so that the write happens at edge t+2. The
port is free at t+1 for another pillar. A collision therefore costs its bank
exactly one cycle and frees the bank within three.

When a pillar reaches a bank whose port is reserved for a merge write, the
skid buffer holds it and ``s_pil_tready`` falls one cycle later, so at most
one ingress cycle is lost per collision. Forwarding covers every write to the
same word that is still in flight when the read data is registered, so that
a merge at any distance takes every earlier pillar on the cell into account.
The following table shows two collisions on one word (A, then B), counted in
edges of the bank's macro.

=====  ==============  ========================  ===================================
Edge   Macro port      Read register             Merge datapath
=====  ==============  ========================  ===================================
t      read (A)
t+1    read (B)        A's word                  max(A's word, A) to write data
t+2    write (A)       A's result, forwarded     max(A's result, B) to write data
t+3    write (B)
=====  ==============  ========================  ===================================

A pillar C on a free cell of the same bank that follows B directly waits for
the two writes and is written at t+4.

4.3 Merge at 16 lanes
---------------------

At 16 lanes the maximum takes cycles t+1 and t+2, one half of the features
each, and the write moves to t+3. A collision also reserves the bank's lanes
for cycle t+2, so a second collision in the bank waits a cycle. The following
table shows the same sequence as above.

=====  ==============  ======================================
Edge   Macro port      Merge datapath
=====  ==============  ======================================
t      read (A)
t+1                    A, features 0 to 15
t+2    read (B)        A, features 16 to 31
t+3    write (A)       B, features 0 to 15, A's result forwarded
t+4    write (C)       B, features 16 to 31
t+5    write (B)
=====  ==============  ======================================

B reaches the bank at t+1 and waits one cycle for the lanes. C, which follows
B directly, waits for the write of A and is written at t+4.

A collision at 16 lanes costs its bank up to two cycles and holds it for four
(t to t+3). This breaks the requirement that a colliding pillar frees its bank
within three cycles, so the 16-lane setting is kept as a documented option
outside that rule, and 32 lanes is built. Other widths are not legal. At 24
lanes, for example, the merge still needs two passes and costs two cycles,
while the throughput figure of section 12 would credit only 1.33.

4.4 Tiles and pooling
---------------------

A tile's pillars go to buffer b, and the next tile's to the other buffer.
TLAST marks the tile's last pillar in every bank, and pooling of buffer b
starts when all four banks have written it. Pooling reads words 0 to 63 from
the four macros of buffer b in parallel, one word a cycle, stalled by egress
backpressure. The four occupancy bits of each word are read with its address
and travel beside the data to form the masks. Level 1 of the max tree pairs
banks 0 and 2 and banks 1 and 3, and level 2 joins the two results into the
egress output register.

Buffer b is released, and its occupancy cleared, when the pooling pipeline
has taken its last word. A new tile waits at the ingress while its buffer is
not released. Each macro has its own address, control and read register, so
pooling of one buffer and merging into the other never share a register or a
port.

4.5 Index store
---------------

The two list macros form one circular store of 512 entries, even entries in
``u_list0`` and odd entries in ``u_list1``. Each 32-bit entry holds end in bit
31, void in bit 30, cell in bits 23 to 16 and pillar_id in bits 15 to 0. The ingress writes one entry per listed pillar, and the streamer
reads one a cycle into its prefetch FIFO, so each macro sees one write and one
read every two cycles. A write that meets a read on the same macro waits one
cycle in a one-entry write register, after which the two alternate. The
ingress waits only when the store is full, which is when two full tiles are
still unsent.

The first 256 pillars of a tile are listed. A pillar past the 256th is merged
but not listed and sets ``list_overflow``. A TLAST beat that is not itself
listed, that is a void TLAST beat or a TLAST pillar past the 256th, writes one
entry with end and void set. Void means that the beat held no pillar, never
that the tile was empty. Every tile thus ends with exactly one end entry.

4.6 Registers and crossing
--------------------------

The APB registers (ID, CONFIG, SCRATCH, CORE_STATE) answer without wait
states. STATUS and the counters live in the core domain. An access to them
starts a four-phase request and acknowledge handshake in ``psd_cdc``. The core
takes a snapshot of the addressed register at a single edge, applies a
write-one-to-clear in that cycle, and holds the snapshot stable while the
acknowledge crosses back, so that the APB side can take it as a stable bus.
The core takes no request while it is in reset, so a reset that falls after
the snapshot edge leaves the snapshot as it was. The APB side holds the
request's offset and clear bit from the start of the access until its next
access, and through an APB reset, since the core can still take a request
that an APB reset has withdrawn.
Each counter event passes one register before it reaches the counter, so
a counter includes an event two edges after it.
A set and a clear of ``list_overflow`` in the same cycle leave it set.


5. Memories
===========

The ten macros are ASAP7 fakeram, wrapped in ``psd_sram_64x256`` and
``psd_sram_256x32``, with simulation models written for the project. Their
figures are given in the following table.

=====================  ===============  ================  ================================
Instance               Macro            Size (um)         Use
=====================  ===============  ================  ================================
u_bank{0..3}.u_buf0    fakeram7_64x256  33.25 x 46.80     buffer 0, one cell a word
u_bank{0..3}.u_buf1    fakeram7_64x256  33.25 x 46.80     buffer 1, one cell a word
u_index.u_list0        fakeram7_256x32  8.36 x 42.00      even list entries
u_index.u_list1        fakeram7_256x32  8.36 x 42.00      odd list entries
=====================  ===============  ================  ================================

All pins are on the west edge of the macro, on M4. Writes are full words.
Read data is valid 218 ps after the clock edge that samples the address. The
macros have a typical view only, so a 10% derate applies and the read is
timed at 240 ps. Setup and hold are 50 ps on every input. Timing figures that
rest on these models are estimates.


6. Timing budget
================

6.1 Merge loop
--------------

The loop that the architecture fixes runs from the read register through the
forward select, the 8-bit signed maximum and the write data mux to the SRAM
data pins. Its budget is derived in the following table.

=====================================  ==========
Item                                   ps
=====================================  ==========
core_clk period                        943.0
setup uncertainty (3%)                 -28.3
budget between registers               914.7
SRAM setup                             -50.0
macro clock lead at SS (section 10)    -50.0
left for clock-to-Q, logic and wire    814.7
=====================================  ==========

The loop is about 400 to 530 ps at the slow corner, so it leaves about 280 ps
or more. The SRAM read (240 ps with derate) lands in a register beside the
macro, and the lead moves it 50 ps earlier, so that path has more than
600 ps of slack.

6.2 Macro hold
--------------

The 50 ps SRAM hold on about 2,200 macro inputs is met by clocking the macros
ahead of the channel registers rather than by thousands of delay cells. A
register that drives a macro pin needs a minimum path of 50 ps + 8 ps minus
the lead. The lead is about 50 ps at SS and shrinks to about 26 ps at FF,
where a path then needs about 32 ps. The lead is set so that each macro input
needs at most one hold buffer at FF.

6.3 Ports
---------

Each port budget leaves the block the rest of the period minus the setup
uncertainty, as given in the following table.

=====================  ===========  ===========  ==================  ================
Interface              Period (ps)  Budget       Taken outside (ps)  Left inside (ps)
=====================  ===========  ===========  ==================  ================
pillar ingress         943          40%          377.2               537.5
BEV and index streams  943          45%          424.4               490.3
mesh bus               1000         55%          550.0               420.0
APB                    10000        50%          5000.0              4700.0
=====================  ===========  ===========  ==================  ================

``m_bev_tready`` and ``m_idx_tready`` use their 490.3 ps for one gate and the
enable of their output register. The mesh middle segment, from the west
stage to the east stage about 230 um away, has the full 970 ps and needs
about 300 ps.

Every minimum input and output delay is 0 from the mean clock arrival at
the block's registers. A top must therefore change each input no earlier
than that arrival plus its own hold uncertainty, and may capture each
output no later than that arrival. The routed frozen build meets hold at
FF with 6.0 ps to spare on the worst input (``apb_paddr[3]``) and 22.3 ps on
the worst output (``scan_out[2]``), as measured by the hand-off step on the
flow's parasitics. A top that times the block flat should keep these
margins, because flat timing can read hold a few picoseconds worse than the
block alone.


7. Size
=======

At 32 lanes the estimate is about 10,000 flops and 19,000 logic cells. ASAP7
has no small 2:1 mux, so each of about 5,900 select bits costs two cells. With
taps, clock tree and hold buffers this gives about 37,500 placed instances,
which is the planned size of the design. It is below the figure of about
50,000 given for the block. ``MERGE_LANES`` stays at 32 and nothing is added
to reach a size. Fewer lanes do not make the block smaller in this design: at
16 lanes the half-select muxes and the 128-bit low-half register of each bank
outweigh the comparators saved.

The first synthesis of the full design gave 28,020 cells, of which 9,098 are
flip-flops, 33 clock gates and 10 macros, and its placement 38,158 instances
(runs 01 and 02 of the run records). The planned size of the design is
therefore about 38,000 placed instances before the clock tree and hold
repair. The routed frozen build holds 48,546 placed instances, of which
5,129 are taps and 7,082 hold buffers (run 07 of the run records).


8. Floorplan
============

8.1 Die
-------

The die is a rectangle 1.6 times as wide, west to east, as it is tall, sized
for 51% utilization of standard cells and macros. With the standard-cell area
A_cells from synthesis and the macro area A_macros, the width W and height H
are

.. math::

   W \cdot H = \frac{A_{cells} + A_{macros}}{0.51}, \qquad
   W = 1.6\,H, \qquad
   W = \sqrt{\frac{1.6\,(A_{cells} + A_{macros})}{0.51}}

with A_macros = 8 x 33.25 x 46.80 + 2 x 8.36 x 42.00 = 13,151 um². The RTL
was frozen with the commit that fixes the outline (see the README), whose
synthesis gave A_cells = 4,491 um². The outline fixed at RTL freeze is given
in the following table.

==============  ==========================================  ==============
Box             Corners (um)                                Area (um²)
==============  ==========================================  ==============
Die             (0, 0) to (238.086, 148.770)                35,420.05
Core            (1.080, 1.080) to (237.006, 147.690)        34,589.11
==============  ==========================================  ==============

The core holds the synthesized cells and macros at 51.0% utilization and
is 1.600 times as wide as it is tall. Later netlists of the frozen RTL are
placed in this outline unchanged.

8.2 Macro rows and columns
--------------------------

The eight bank macros form two rows of 46.80 um, 0.48 um apart (ten M4
pitches, because the router's rule check found M4 spacing faults between the
supply bars of abutting macros), 94.08 um together. In each
row a bank's ``u_buf0`` (mirrored, pins east) and ``u_buf1`` (pins west) face
each other across a channel, which holds that bank's read registers, forward
and max datapath and write drivers. Channel A holds bank 0 in the north row
and bank 2 in the south row, and channel B holds banks 1 and 3. Pooling level
1 sits at each channel's north end and pairs the two banks of that channel.
The columns from west to east are given in the following table.

====================================  ============
Column                                Width (um)
====================================  ============
first mesh stage (fence)              6
u_buf0 of banks 0 and 2               33.25
channel A                             C
u_buf1 of banks 0 and 2               33.25
center, u_list0 and u_list1           18
u_buf0 of banks 1 and 3               33.25
channel B                             C
u_buf1 of banks 1 and 3               33.25
second mesh stage (fence)             6
====================================  ============

The channels take the slack, C = (W - 4 x 33.25 - 2 x 6 - 18) / 2, which is
38.5 um at W = 240 um. A pin-escape keep-out of 4 um runs along each macro's
pin edge. The south band (ingress, steering and issue stages) and the north
band (pooling level 2, egress, index stream, registers) share the height left
above and below the rows, 56.4 um at H = 150 um. Placing both buffers of a
bank face to face in one row keeps the datapath between its own two macros,
and the cut between the rows carries about 520 wires a channel.

8.3 Pins and routing
--------------------

The pins per edge are given in the following table.

=====  ======  ==========================================================
Edge   Pins    Ports
=====  ======  ==========================================================
west   545     mesh_in_data, mesh_in_ctrl, mesh_clk
east   544     mesh_out_data, mesh_out_ctrl
south  284     pillar ingress
north  399     BEV egress, index stream, APB, scan, core_clk, apb_pclk,
               core_rst_n, apb_presetn
=====  ======  ==========================================================

The mesh pins lie on the west and east edges within the height of the rows,
on M4 and M6. Pillar data flows north through the channels on M5 and M7. The
mesh bus crosses over the macro block on M6, which the macros do not
obstruct, and its 544 wires take 37% of the 1,462 M6 tracks (64 nm pitch)
over the 93.6 um rows. Its first register stage is a fenced column at the
west edge and its second at the east edge, at the height of the pins. Layers
M1 to M7 carry signals. Macro, pin and fence placement are scripts that find
objects by name pattern.


9. Power grid
=============

Standard-cell rails are on M1 and M2. The straps are on M8 (horizontal) and
M9 (vertical), with via stacks down to the rails, including the rails in each
channel, and to the macros' M4 power pins. No signal is routed above M7. The
static drop limit is 3% per rail, 18.9 mV at 0.63 V, counting 3.5 mW for each
64x256 macro and 1.5 mW for each 256x32 macro (31 mW of macro power). Strap
pitch and width are sized from the first power report.

The power figure of sign-off is taken on the workload run at TT and counts
two parts for the macros. The macros' timing views carry internal power for
each access and leakage, which gave 30.1 mW for the ten macros (28.6 mW
internal, 1.3 mW leakage, 0.3 mW switching). The figures above are added to
each macro on top of that, 31.0 mW in all. The macro part of the total is
therefore 61.1 mW, and standard cells take 22.8 mW, for 83.9 mW (run 07).
The static drop counts the same 83.9 mW, so the macro power in it is about
twice the figures above, which errs on the safe side.


9.1 Regular grid of the regrid build
------------------------------------

The frozen, ECO and recovery builds share the grid described above, whose
M9 straps stand in pairs at irregular places and which has 26 full VDD
straps against 28 VSS (Euskirchen-PSD integration notes, section 5). The
regrid build (section 14) replaces it by the regular grid of this section.
Its figures are held in ``flow/grid_plan.tcl``, which the grid script and
the grid check both read. Positions are in um from the die's origin.

==========================  ===============================================
Item                        Plan
==========================  ===============================================
M9 straps                   1.2 um wide, vertical, over the core's height
                            (VDD y 1.071 to 147.730, VSS y 1.040 to
                            147.699); VDD and VSS alternate
M9 pitch                    5.04 um from a strap to the next of its net;
                            2.52 um between centres of neighbours, 1.32 um
                            between their edges
M9 places                   VDD centres at 2.04 + 5.04 k, VSS centres at
                            4.56 + 5.04 k, k = 0 to 46: 47 straps of each
                            net, from x 1.44 to 237.00 (core 1.08 to
                            237.006)
M8 straps                   0.08 um wide, horizontal, in the south and
                            north bands only: two VDD and VSS pairs in each
                            band at a 10.8 um pitch, midway between two
                            rails (VDD at y 2.835 and 13.635 in the south
                            band); none over the macros
Rail stacks                 at every crossing of an M1/M2 rail with an M9
                            strap of its net: one cut on each of V2 to V8
                            (80.7 ohm with sign-off's cut resistances)
Macro stacks                at every crossing of a macro's M4 supply bar
                            with an M9 strap of its net: one cut on each of
                            V4 to V8
M8 to M9                    cuts at a pitch of 0.114 um where a band M8
                            strap crosses an M9 strap of its net
Supply pins                 the 94 M9 straps only; the M8 straps are wiring
==========================  ===============================================

Drawing. All 94 M9 straps are drawn by one call of the grid generator, as
a repeated VDD and VSS set at the pitch. Between calls the generator leaves
out, without a message, a strap that comes within 2.0 um of an other-net
strap of an earlier call; within one call it refuses a spacing fault as an
error. The neighbours' edges stand 1.32 um apart, above the 1.0 um that M9
needs between straps of 1.2 um over a parallel run of 1.8 um or more. The
grid script then reads back every M9 shape of both nets and stops unless
each planned strap is drawn at its place and width over the core's height
and no other M9 shape exists. The eastmost strap ends 6 nm inside the core.

Four straps overhang a macro's edge on its side without pins: VDD 7.08 over
7.074, VSS 110.40 over 110.038, VDD 128.04 over 128.034 and VSS 231.36 over
230.998. No offset avoids this with 47 straps of each net at this pitch,
since the first centre must lie between 1.68 and 2.046 um. With M8 straps
over the macros, drawn to the far side of those straps, the M8 to M9 cuts
stood beside the rail stacks there and left 46 spacing faults on V8 and M8
that the router could not repair (run 31). The macros therefore get no M8
straps; their bars reach M9 through the macro stacks alone.

Keep-outs. Rows are cut back under each pin-escape keep-out, but the
generator runs rails on into a keep-out to reach a strap (in run 31, 346
rails of each bank keep-out and the VSS rails of the list macros' keep-outs,
with 154 stacks 3.74 um from the list pins). The grid script therefore
blocks M2 to M8 over every keep-out while the generator draws, to 0.1 um
short of the keep-out's ends so that the rails along the macros' edges keep
their stacks, and frees the layers afterwards. No rail or stack then lies
in a keep-out.

Edge columns. The mesh stages are fenced at x 1.08 to 7.08 and 231.006 to
237.006, and the rows there run 1.08 to 6.858 and 231.228 to 237.006 in the
height of the macro rows. In the west column the VDD strap at 2.04, the VSS
strap at 4.56 and the VDD strap at 7.08 (whose stacks stand at 6.67, over
the rows) carry the rails, and in the east column the VSS straps at 231.36
and 236.40 and the VDD strap at 233.88. The rails of the far net at each
edge (VSS in the west, VDD in the east) thus hang on one stack each, since
two straps of each net need 7.56 um at this pitch and the rows are 5.78 um
long. At the core's west edge a rail ends 0.96 um (VDD) and 3.48 um (VSS)
beyond its last stack, and at the east edge 3.126 um (VDD) and 0.606 um
(VSS), against 4.40 um for VDD at the east edge and 4.35 um for VSS at the
west edge in the recovery build.

Reach. Every rail segment of either net must reach a stack of its net
within one pitch, 5.04 um, of each of its ends. The worst ends of the
drawn grid are 4.818 um on VDD (the rail at y 75.33 in the west column,
whose crossing with the strap at 7.08 has no stack) and 4.326 um on VSS
(the rail at y 28.08 along the bank macros' south edge in channel A). The
shortest rows, the strip of 4.86 um between bank 0's and bank 2's
``u_buf1`` macros and the list macros' keep-out (x 110.268 to 115.128), hold
the VSS strap at 110.40 and the VDD strap at 112.92.

Macros. Each bank macro (33.25 um) lies under six or seven straps of each
net, and every bank bar has seven stacks of its net. Each list macro (x
119.178 to 127.538) lies under the VSS straps at 120.48 and 125.52 and the
VDD strap at 123.00, and the VDD strap at 128.04 overlaps its bars by 0.050
um and stacks onto them as well, so every list bar has two stacks. Two VSS
straps cross a pin edge, at x 40.324 (39.24 to 40.44) and 161.284 (160.20 to
161.40). Their stacks land on the supply bars, 0.567 um from the pins, and
none stands in the escape strip.

Signal tracks. A stack column stands under each strap wherever rows run,
with a stack every 0.54 um on the rails of its net. The stack's pads on M5
and M6 are 46 to 54 nm wide, and signal wires keep the 72 nm of wide-metal
spacing from them, so a column takes two M3 tracks, four M5 tracks and one
or two M7 tracks, and interrupts two M4 and about four M6 tracks at each
stack. Measured on the first routed layout of the regrid build (run 31),
the 94 columns take 194 of the 6,554 M3 tracks (3.0%), 392 of the 4,915 M5
tracks (8.0%) and 184 of the 3,686 M7 tracks (5.0%) across the core. Each
channel carries a bank's write bus and its pooling read fan-in on M4 to
M7. Across channel A the regrid build loses 24 of 789 M3, 48 of 592 M5 and
22 of 444 M7 tracks, against 12, 27 and 12 in the recovery build.

Current and drop. The figures below come from the recovery build's drop and
current tables of its sign-off run (run 28) as ``scripts/drop_map.py
--stacks`` reads them. A stack's current is that of its V2 cut, and the rail
length it serves runs from midway to the neighbouring stacks of its rail,
or to the rail's end.

========================================  ===========  =======  ========  ==========
Stack (recovery build)                    Current      Serves   Density   Cut drop
========================================  ===========  =======  ========  ==========
VDD (232.606, 26.73), east edge           105.8 uA     9.22 um  11.5/um   8.54 mV
VDD (2.619, 27.27), west edge             87.3 uA      6.37 um  13.7/um   7.05 mV
VDD (101.511, 122.85), north of bank 0    85.5 uA      9.60 um  8.9/um    6.90 mV
VSS (235.251, 123.12), east edge          79.3 uA      6.52 um  12.2/um   6.40 mV
========================================  ===========  =======  ========  ==========

The recovery build's worst point (VDD, 12.49 mV at x 236.655 um on the rail
at y 26.73 um) lies 4.05 um beyond the worst stack, whose cuts take 8.54 mV;
the rail takes the remaining 3.95 mV. Under the plan the VDD stack at 233.88
serves 231.36 to 236.87 um of that rail, 5.51 um, which at the same density
gives 63 uA, 5.1 mV in the cuts, and a rail end of 3.0 um, whose drop under
a uniform load scales with the square of its length, 1.9 mV: about 7.0 mV
in all. Interior stacks serve one pitch, 5.04 um, so the stack north of
bank 0 takes about 45 uA (3.6 mV), and the east VSS stack 3.0 um (37 uA,
3.0 mV).

The same placement and cell power solved again with the plan's grid
(``make grid-estimate``, run 30: ``flow/grid_estimate.tcl`` on the layout
that sign-off exported, with the resistances and the per-instance power of
its drop analysis) gives 8.15 mV on VDD (worst stack 78.4 uA at (233.70,
26.73), 5.65 um served) and 6.73 mV on VSS, against 12.49 mV and 9.07 mV
for the grid kept, which that run reproduced exactly. The load is denser at
the rail's end than the uniform estimate assumes, and the stacks of the
east fence carry 3.94 mA on VDD, as under the old grid. The target of the
regrid build is a sign-off drop below the frozen build's, 9.68 mV on VDD
and 8.93 mV on VSS. Stacks of two cuts a layer gave 6.03 mV on VDD in the
same estimate; they are kept in reserve, since their cut spacing on V3 to
V6 has not been judged by sign-off's rule check.

10. Clock tree, clock gating and scan
=====================================

Each clock has one tree. ``core_clk`` reaches the macros ahead of the channel
registers by the lead of section 6.2, and the other core registers are
balanced. ``mesh_clk`` feeds the two fenced columns about 230 um apart from
its west pin. ``apb_pclk`` feeds the register file and the APB side of the
crossing.

Datapath registers are clock-gated through ``psd_icg`` wrappers, whose test
enable is ``scan_en``. Every flop is a scan flop, synchronizers included.
The eight scan chains (Euskirchen-PSD interface, section 7) stay in one clock
domain each and are stitched by location after the first global placement. No chain ends on the first stage
of a synchronizer, and a first stage is always followed in its chain by its
own second stage, to avoid a crossing after stitching.

Cells are LVT. SLVT cells are used only where repair needs them, and they
stay below 28% of cells.

Hold at FF is met with 4.0 ps of slack at sign-off (run 07), by 7,082 hold
buffers, or 16% of standard cells. Their causes are given in the following
table.

=================================  =======  ===========================================
Paths                              Buffers  Cause
=================================  =======  ===========================================
from input ports                   3,817    minimum input delay of 0 from the mean
                                            arrival, with registers clocked up to
                                            about 11 ps after it
scan hops between gated branches   3,301    chains stitched by location cross from
                                            early to late branches of clock gates
internal paths                     811      skew between balanced branches at FF
=================================  =======  ===========================================

No hold buffer sits on an SRAM input, because of the macro clock lead of
section 6.2.


11. Kit-update ECO
==================

After the first routed database signs off, the kit update (no drive-1 SLVT
cell, no AOI or OAI cell with five or more inputs, and 12% more wire
capacitance on M2 to M5) is generated by script from the installed kit and
applied by an ECO script on that database. The ECO may change at most 10% of
standard-cell instances. So that it fits, every routed run of the frozen build
reports how many instances the update will ban and keeps them below 3% of
standard cells, and the frozen build closes setup at SS with about 35 ps of
margin.

The update is generated from the kit's Liberty files, layer values and
extraction rules. A drive-1 cell is one whose drive is exactly x1, so the
fractional drives, which the platform bars anyway, are not in it. An AOI or
OAI cell is one whose single output is the inverse of an and-or or or-and
function of every input, which takes in the compound cells such as
A2O1A1O1I. Inputs are counted from the Liberty's input pins. The ban holds
130 cells over the kit's four threshold voltages. Decap cells have no
Liberty view and no drive, and stay out of it.

The ECO keeps everything of the frozen build but its dont-use list and wire
values, and repairs with the same margins (15 ps setup, 5 ps hold). A banned
drive-1 SLVT instance takes its LVT twin, whose footprint and pins are the
same. A banned AOI or OAI instance has no twin in any threshold voltage, so
the ECO stops on one rather than rebuild logic. Synthesis therefore bars
AOI221x1 in every build, the only such cell that the platform's bar on
fractional drives leaves. Only standard cells may
change. The macros, pins, outline, rows and supply wiring must stay as in
the start database, and each changed cell (added, removed, resized or
moved) counts once against the start's standard cells (43,952 in the
layout of release 1.9). The ECO
needs no change of the RTL or the bench.


12. Verification
================

A SystemVerilog reference model of tile contents, masks, index lists and the
throughput bound is written from this document and the interface document. The
self-checking top-level testbench (``psd_tb``) is written from them by an
author other than the RTL's, and it compares every BEV and index beat with the
model. Its runs are selected by ``+test=NAME`` and are listed in the
following table.

===============  ===========================================================
Run              Cases
===============  ===========================================================
workload         sustained throughput in two phases, activity for power
collide          collision bursts at each forwarding distance (1, 2, 3 and
                 more), in one bank and in several banks
pool_overlap     collisions in the first cycles of every tile while the
                 previous tile pools
backpressure     random backpressure on both master streams, and egress
                 backpressure with occupied cells in words 61 to 63
tiles            empty tiles, overflowing tiles, alternating 256- and
                 64-pillar tiles, pillars followed by a void TLAST beat
regs             every register, unmapped offsets, the sticky bit, counter
                 reads while counting, core access while the core is in reset
mesh             latency of exactly two edges with a beat every cycle,
                 across resets of the other domains
reset_core       core reset alone, in mid-traffic, at minimum length, with a
                 transfer in the first cycle after release
reset_apb        APB reset alone, likewise, with an access in the first cycle
                 after release
reset_both       both resets together at minimum length
reset_random     resets from a random start state and in each cycle of a
                 register crossing
counters         full tiles on one cell of each bank, with exact counter
                 reads at 65,535, 65,536, 524,287 and 524,288 collisions
===============  ===========================================================

The reset runs check from the ports that no transfer completes while the
synchronized reset is asserted.

The workload has two phases. The first sends at least eight back-to-back full
tiles in which every cell is hit once in random order. The second sends at
least eight full tiles of random cells, with collisions. For each phase the
excess is

.. math::

   E = (c_{last} - c_{first} + 1) - \left(P + K \cdot \frac{32}{MERGE\_LANES}\right)

where c_first and c_last are the cycles of the first and last accepted
ingress beat, P is the number of pillars and K the number of collisions. The
run prints ``FIGURE ingress_excess_cycles N``, with N the larger of the two
excesses, and the goal is N <= 0. The first phase has no collision credit, so
it shows any stall of the index store.

The counters run is the longest, about 0.5 ms of core time, because
COLLISION_COUNT sets bit 19 only after 2^19 collisions. Its tiles visit the
four cells in a fixed bank order, so 252 of every 256 pillars collide and the
ingress takes nearly one pillar a cycle. The reads are made with the ingress
empty, where COLLISION_COUNT and PILLAR_COUNT must equal the model's counts
exactly. Each counter is built as two 16-bit halves, so the carry into bit 16
is taken once by a lone collision and then at full rate on the way to bit 19.

A unit testbench of ``psd_bank`` at 16 lanes checks back-to-back collisions
and forwarding at distances 1 to 3 against its own model. A scan shift
simulation passes a pattern through every chain, and a short four-state
simulation checks that no control output is unknown after reset.


13. Recovery build
==================

13.1 Scope
----------

The recovery build lays out the frozen RTL's synthesized netlist a second
time, under the updated kit of section 11 from the floorplan on. Its aim is to
remove most of the hold buffers of section 10 at their causes. The netlist
holds none of the 130 banned cells, so no logic is remapped. The kit-update
ECO of section 11 stays the deliverable that the update is judged by, with its
change count. The recovery build is an additional layout that chip integration
can use in place of the ECO build where a new layout is acceptable, because its
die, core, rows, macro places and orientations, pins and their order, and
power grid (M8 and M9 straps, their vias and the rails) are those of release
1.0. The ECO build's abstract therefore fits it unchanged. Its timing models,
netlist, SPEF and constraint figures are its own and are written from its
layout.

The constraint files, the port budgets with their minimum delays of 0 from the
mean arrival, the 8 ps hold uncertainty, the 5% derates, the shift period and
the repair margins of the frozen build (setup 20 ps after the tree and 15 ps on
global routes, hold 5 ps) are kept. The mean arrival is measured on this
build's own tree, as in every build, so the port budgets follow its tree.

The target is at most 2,000 hold buffers and fewer than 5% of standard cells,
whichever is lower. With about 38,000 standard cells the 5% bound binds, at
about 1,900. Every cell that hold repair inserts counts, delay cells
included, by number and by area. Hold must be met at SS and FF in both modes,
setup met at sign-off, no banned instance used, and the build must give
SIGNOFF PASS.

13.2 Hold budget of a register
------------------------------

A hold check at FF needs the data to arrive after the capturing register's
late clock by the 8 ps uncertainty, the register's hold time (5 to 7 ps on D
and SI) and the 5 ps repair margin, about 19 ps in all. The launching side
brings its clock-to-output time (about 30 ps for SDFHx1 on QN) or, on an
input, the port buffer's 10 ps. The 5% derates make the early and late
arrivals of one clock path differ by 10% of its delay. Two registers share the
start of their clock paths, and the derates of the shared part cancel, so they
are separated by 10% of the part that they do not share. A port path shares
nothing, since the input delay counts from another register's arrival, so the
separation is 10% of the mean insertion delay, 14 ps at FF. In release 1.0 the
mean register arrival of ``core_clk`` was 143.6 ps at FF and 241.8 ps at SS,
as the clocks check of run 13 measures it.

Release 1.0 fell short of the budget in three ways, which are given in the
following table with the counts of its hold buffers by the project's hold
check.

================  =======  ====================================================
Paths             Buffers  Shortfall in release 1.0 at FF
================  =======  ====================================================
from input ports  2,972    port registers clocked about 10 ps after the mean,
                           plus 14 ps of derate, against 10 ps of port buffer,
                           about 33 ps in all
scan hops         3,281    consecutive flops in different clock-gate branches
                           that part near the root, where a hop crosses up to
                           25 ps of skew with 3 ps of shared-path credit,
                           against 11 ps of spare clock-to-output time
internal paths    827      paths between clock-gate branches that part near
                           the root
to output ports   1
================  =======  ====================================================

13.3 Input ports
----------------

Two fixes of the input paths were tried by runs. A port lead clocks the port
registers ahead of the mean, requested as the SRAM lead is, as a negative
latency on their clock pins. A port register is one whose data input is
reached from ``s_pil_tdata``, ``s_pil_tuser``, ``s_pil_tlast``,
``mesh_in_data`` or ``mesh_in_ctrl`` through logic alone (575 ``core_clk``
flops, most of them the two ingress slots, and the 544 flops of the west mesh
stage). The window that sign-off allows registers on port paths is 5% of the
period from the mean at every corner, 47.2 ps for ``core_clk`` and 50 ps for
``mesh_clk``. The other fix is the kit's delay cells, section 13.6.

The lead was dropped, for a different reason on each bus.

* The ingress slots feed the issue stage of each bank through the slot
  multiplexer, a short path. A lead of 25 to 38 ps at SS removed about 220
  hold cells on the ingress inputs and added about as many on the paths from
  the slots to the issue stage, where the launch is now early.
* The west mesh stage is half of the ``mesh_clk`` registers, so a lead splits
  that clock in two groups, one before and one after the mean, with no
  register near the mean. The port budgets count from the register nearest
  the mean, which then stands 12 to 16 ps from it on either side, and the
  inputs or the outputs of the mesh bus are timed that much too loosely
  against the interface's rule. A request of 60 ps gave 10 hold cells on
  ``mesh_in`` where the true mean needed about 7 ps more.

The port registers therefore stay on the balanced tree, and their shortfall
of about 33 ps at FF is met by one or two delay cells an input.

13.4 Scan chains
----------------

The chains are stitched after the clock tree is built and before timing
repair, which then sees the final chains. The eight chains keep their clock
domains, their ports and the synchronizer rules of section 10.

Within each clock the registers are listed by walking the tree from the clock
port. The sinks of each clock net are its registers, each on its own, and the
buffers and clock gates that it drives, each with the mean FF arrival of all
registers below it. They are taken in ascending order of that arrival, with
ties in order of instance name, and each buffer or gate is walked in the same
way where it falls. The list therefore runs from the earliest branch to the
latest. A hop inside a branch goes from an earlier register to a later one by
a few picoseconds, with most of the clock path shared, against the 11 ps of
spare clock-to-output time. A hop from one branch to the next leaves the first
branch at its latest register and enters the next at its earliest, so it is
adverse only where the two branches do not overlap in arrival. Such hops, and
hops between branches that part near the root, can still need a buffer, and
their number is reported with the run.

A synchronizer's second stage is taken out of the list and put directly after
its first stage, wherever the first stage falls. The list is then cut into
the clock's chains in shares that differ by at most two flops, and a cut that
would part a synchronizer's two stages moves one flop later. Chain 0 takes the
first share of ``core_clk`` and chain 5 the last. Each chain starts at its
``scan_in`` port and ends at its ``scan_out`` port.

The first flop of each chain is among the earliest of its share and the last
among the latest. Both ends are port paths with a minimum delay of 0, which
hold repair pads where needed, and whose registers sign-off holds to the
window of section 13.3. The scan ports keep their budget of 50% of the 10 ns
shift period.

A chain now follows the tree rather than the die, so a chain can start and end
away from the north edge, and its first and last hops are longer wires. Timing
repair buffers them. The interface document gives the chain lengths of each
build.

13.5 Clock gates of a unit
--------------------------

The internal paths that need hold cells run between the gated stages of one
unit, such as the issue, read and write stages of a bank and the level and
skid stages of pooling. Their clock gates were placed next to their own
flops, so the tree reached them by branches that part near the root, and
their paths had 3 to 7 ps of shared-path credit against up to 14 ps of
derate. The clock gates of each unit are therefore placed together at their
mean place before the tree is built, so that they share a leaf of the tree
and most of their clock path. The gated branches below them are built from
there.

13.6 Hold cells and hold repair
-------------------------------

The platform bars every fractional-drive cell, the delay cells HB1xp67 to
HB4xp67 among them, to ease congestion. A delay cell gives 10 to 29 ps at FF at
the smallest load, against 11 ps for BUFx2, in a footprint of 0.216 to
0.378 um against 0.324 um. Where hold repair uses one in place of two or three
buffers, the rows and wires get less crowded, not more. The LVT delay cells
serve the hold repair after the tree alone, and are barred everywhere else.
They were kept because the build with them has half the hold cells and half
their area of the build without them, with no router violation, and the
sign-off design rule, routing and connectivity checks pass with them. A delay
cell costs about 1.7 times its FF delay at SS, and setup is signed off with
them in place.

The hold repair keeps to the flow's margin of 5 ps. The layout tool's repair
also pads ends that already meet the margin, by its own allowance for
coupling and variation, which added about 1,460 cells at global route. That
padding is left out, as in the kit-update ECO. The few ends that then miss
the margin on extracted wires are repaired on the routed database by the
ECO's repair stage (section 11), with its margins of 15 ps setup and 5 ps
hold. That stage repairs the slews of the scan enable tree in a second
pass with ``scan_en`` released.

The tree is sized for trunks on M5. The recovery build's router routes
its clock nets on M4 to M7, because on M2 to M4 a core trunk came about
18 ps later than the tree allowed for and hold repair at global route
then needed some 640 cells.

13.7 Results
------------

The recovery build met its targets. The following table compares it with
the two builds of release 1.0, each from its sign-off run on a clean
checkout (run 13 for release 1.0, run 25 for the recovery build). Hold cells
and standard cells are counted on the final layout by the project's hold
check. Power is that of the workload at TT, without the macros, and the
clock, port and drop figures are those of sign-off.

==================================  ============  ============  ==============
Figure                              Frozen        ECO           Recovery
==================================  ============  ============  ==============
Hold cells                          7,081         7,083         1,135
from input ports                    2,972         2,972         1,045
on scan hops                        3,281         3,283         0
on internal paths                   827           827           90
to output ports                     1             1             0
Share of standard cells             16.3%         16.3%         3.0%
Hold cell area (um²)                582.7         582.8         102.4
Standard cells                      43,417        43,419        37,568
Standard cell area (um²)            6,440.6       6,440.8       5,953.5
Standard cell power (mW)            22.8          23.4          22.0
of which hold cells (mW)            1.65          1.66          0.25
Setup WNS at SS (ps)                +140.8        +137.4        +121.9
Setup WNS at FF (ps)                +271.1        +268.8        +270.8
Hold WNS at SS, both modes (ps)     +17.3         +16.9         +19.2
Hold WNS at FF, both modes (ps)     +4.0          +5.4          +3.4
Port register skew (ps)             14.0          14.1          16.9
Clock slew at TT (ps)               31.0          32.0          27.0
Static drop, VDD and VSS            1.38%, 1.28%  1.44%, 1.32%  1.78%, 1.30%
==================================  ============  ============  ==============

Setup at SS is 15.5 ps lower than in the ECO build, on the path from
``m_idx_tready`` to the index FIFO count, which keeps 121.9 ps of slack.
The VDD drop rose to 1.78%, at the east edge beside the east mesh stage,
against a limit of 3%.


14. Regrid build
================

The regrid build is a derivative of the recovery build (section 13) with
the regular grid of section 9.1. It lays out the same synthesized netlist
under the same updated kit, from the recovery build's floorplan database
with only the grid drawn again: its outline, rows, macro places and
orientations, fences, taps, signal ports and signal pin shapes are those of
the recovery build by construction. Its recipe is the recovery build's
(hold repair at its causes, chains stitched after the tree, each unit's
clock gates together), so only the grid and what it moves (placement, clock
tree, hold repair and routing) differ.

Its targets are SIGNOFF PASS with the release flag under the same limits;
at most 2,000 hold cells and fewer than 5% of standard cells; a static drop
on each rail below the frozen build's (9.68 mV on VDD and 8.93 mV on VSS at
0.70 V); the grid bars of section 9.1 on its placed and final layouts; and
signal pin shapes of its abstract equal to the recovery build's, so that a
top that routes to the recovery build keeps its signal routing. Its supply
pins differ: a top joins 47 VDD and 47 VSS straps at one pitch.


14.1 Results
------------

The regrid build met its targets. The following table compares it with the
recovery build, each from its sign-off run on a clean checkout (run 28 for
the recovery build, run 34 for the regrid build). Hold cells and standard
cells are counted on the final layout by the project's hold check, the grid
figures by its grid check, and the clock, drop and power figures are those
of sign-off.

==================================  ==================  ==================
Figure                              Recovery            Regrid
==================================  ==================  ==================
Full M9 straps, VDD and VSS         26 (and 2 pieces),  47, 47
                                    28
Rail stacks, VDD and VSS            4,331, 4,333        7,418, 7,572
Worst rail end beyond a stack       7.89 um, 7.90 um    4.82 um, 4.33 um
Static drop, VDD                    12.49 mV (1.78%)    7.33 mV (1.05%)
Static drop, VSS                    9.07 mV (1.30%)     6.65 mV (0.95%)
Hold cells                          1,135 (3.0%)        1,662 (4.37%)
from input ports                    1,045               1,544
on internal paths                   90                  118
Standard cells                      37,568              38,028
Standard cell area (um²)            5,953.5             5,979.3
Setup WNS at SS, FF (ps)            +121.9, +270.8      +119.8, +269.2
Hold WNS at SS, FF (ps)             +19.2, +3.4         +19.0, +4.4
Wire length (um)                    653,862             661,423
Global route usage, overflow        20.0%, 0            20.6%, 0
Router violations, rule check       0, 0                0, 0
Power on the workload at TT (mW)    83.13               83.24
==================================  ==================  ==================

The drop fell below the frozen build's on both rails (9.68 mV and 8.93
mV), and the worst points moved from the rail ends beyond the edge stacks
to the rails just north of the mesh fences. The worst setup path is the
same in both builds (``m_idx_tready`` to the index FIFO count). The
worst hold path at FF moved from ``m_bev_tready`` into a bank's datapath
(``u_bank1.s2_data[144]`` to ``s3_data[144]``). Hold cells rose by 527,
nearly all at the input ports, and stay within both bounds. The stacks
took 2% of the global router's capacity.


15. Speed grade
===============

The speed grade runs ``core_clk`` at 1.25 GHz (800 ps) with a setup
uncertainty of 24 ps (3%). ``mesh_clk`` (1.0 GHz, pass-through),
``apb_pclk`` and the scan shift clocks (100 MHz) keep their periods, and
every other limit of this specification holds unchanged. The port budgets
stay percentages of each port's clock, so the core ports lose time in
proportion. The speed grade is a derivative of the regrid build (section
14) and drops in for it with the same LEF abstract. Its outline, rows,
macro places, fences, taps, ports, signal pin shapes and M9 supply straps
are those of the regrid build, and its LEF abstract is the regrid build's
byte for byte. A top that takes the regrid build therefore keeps its floorplan,
routing and supply and changes the Liberty models that it reads. A top that
times the block flat, or merges its GDS, takes the speed grade's netlist,
parasitics, constraints and GDS as well, since its cells differ.

The RTL, the testbench and the functional constraints of the other builds
are unchanged. The speed grade's functional constraints set only the core
period and its setup uncertainty and read every other line from the other
builds' file, and the speed grade is synthesized from the frozen RTL
against them. No timing exception is added
for the new period.


15.1 Starting point
-------------------

The regrid build's routed database, timed at 800 ps under the updated kit
by sign-off (run 35), misses setup at SS on 2 of 20,415 endpoints by 5.5 ps
in all. Every other check of timing passes in both modes at SS and FF.
The following table gives sign-off's worst slack and failing endpoints of
each path class in the functional mode, with each of sign-off's 21,353
setup and output checks counted once. The shift mode has more than
3,900 ps of setup slack and the same hold figures.

==================  =========  =========  =========  =========  ==========================================
Path class          Endpoints  Setup at   Failing    Hold at    Worst setup path
                               SS (ps)    endpoints  FF (ps)
==================  =========  =========  =========  =========  ==========================================
merge loop          2,112      -3.6       1          +22.0      ``u_bank2.s3_buffer`` to ``u_buf1`` write data
pooling             2,121      -1.9       1          +13.5      ``u_pool.buffer_q`` to ``level_data_q[128]``
bank issue and      10,540     +12.8      0          +4.4       ``u_ingress.read_slot_q`` to ``u_bank2.we_q``
forwarding
index list, FIFO    720        +24.6      0          +14.2      ``u_ingress.read_slot_q`` to ``u_index.full_q``
core ports          889        +45.5      0          +7.1       ``m_idx_tready`` to the index FIFO count
ingress steering    604        +48.7      0          +11.5      ``read_slot_q`` to ``collision_event``
clock gating        33         +84.5      0          +62.3      ``m_bev_tready`` to the egress gate enable
reset               40         +126.0     0          +7.6       core reset synchronizer to ``m_idx_tvalid``
mesh                2,721      +128.1     0          +7.1       east stage to ``mesh_out_data[358]``
occupancy           1,024      +151.9     0          +15.0
registers, CDC      263        +160.9     0          +9.9
tile control        16         +256.6     0          +15.9
crossings to APB    67         +341.4     0          (none)     bounded by one core period
SRAM read           16         +451.4     0          +162.2     list read into the prefetch FIFO
APB                 186        +4,285.3   0          +5.5
other               1          +639.6     0          +32.7      a scan hop into the reset synchronizer
==================  =========  =========  =========  =========  ==========================================

Both failing paths start at a select register of one stage and fan out
through a chain of repair buffers to several hundred bits. In the merge
loop, ``s3_buffer`` selects between the two buffers' read data. Its
register sits behind the bank's stage-3 clock gate and is clocked 264 ps
after the clock edge at SS. The macro that captures the write data is
clocked at 161 ps, so the path loses 103 ps to the clock, of which 17 ps
come back as common path credit. The SRAM lead accounts for about 60 to
75 ps of it and the gated branch for 22 ps. Its data part is 644 ps: 72 ps
of clock-to-output, 114 ps in two repair buffers on the select, about
285 ps through the forward select and the 8-bit maximum, 100 to 114 ps in
the write-data mux driving 22 fF, and 67 to 70 ps in two inverters at the
macro pin. In the pooling path, ``buffer_q`` is clocked 264 ps after the
edge through nine tree levels and drives the masked maximum of 1,024 mux
bits through six repair buffers (201 ps) before the max tree (443 ps).

The worst paths of all classes are read in full by ``make fast-start``
(the router's timer on sign-off's extraction), which reads the merge loop
up to 9 ps worse than sign-off.


15.2 Budgets at 800 ps
----------------------

The merge loop of section 6.1 keeps its form at the new period, as shown
in the following table.

=============================================  ==========
Item                                           ps
=============================================  ==========
core_clk period                                800.0
setup uncertainty (3%)                         -24.0
budget between registers                       776.0
SRAM setup                                     -50.0
macro clock lead at SS after routing, at the   -90.0
tree stage's bound of 70 ps
launch register behind its stage's clock gate  -22.0
derates after common path credit               -5.0
left for clock-to-Q, logic and wire            609.0
=============================================  ==========

The lead is measured at the tree stage on estimated wires and reads about
20 ps more after routing, so the table takes the bound of section 15.3
with that allowance. The loop's own logic is about 400 to 530 ps, and the
starting point shows that the select fan-out comes on top, so the select
must be buffered by synthesis against 800 ps and not left to repair. The
pooling path loses about 21 ps to the clock and 41 ps to setup, which
leaves about 714 ps, and needs the same treatment of its select. The SRAM
read keeps more than 400 ps of slack and gains with the lead.

The port budgets at 800 ps are given in the following table.

=====================  ===========  ===========  ==================  ================
Interface              Period (ps)  Budget       Taken outside (ps)  Left inside (ps)
=====================  ===========  ===========  ==================  ================
pillar ingress         800          40%          320.0               456.0
BEV and index streams  800          45%          360.0               416.0
mesh bus               1000         55%          550.0               420.0
APB                    10000        50%          5000.0              4700.0
=====================  ===========  ===========  ==================  ================

``m_bev_tready`` reaches the enable of the egress clock gate, whose clock
pin lies near the root of the tree and whose setup is 54 ps, so its path
has about 233 ps inside the block rather than 416 ps. ``m_idx_tready``
reaches the index FIFO count through its adder. Neither input may take a
port delay cell (section 15.5). The crossings between ``apb_pclk``
and ``core_clk`` stay bounded by one core period, now 800 ps, against a
worst path of about 440 ps.


15.3 Clock trees
----------------

The trees keep the targets of sections 6.2 and 10. ``core_clk`` reaches
the SRAM clock pins 30 to 70 ps before the mean register arrival at SS, as
the tree stage measures it on estimated wires (about 50 to 90 ps after
routing), so that no SRAM input needs more than one hold cell and the
merge loop keeps the budget of section 15.2. The tree stage stops outside
that range; the other builds keep their bound of 100 ps. The registers on port
paths stay within 5% of each clock's period of its mean arrival (40 ps for
``core_clk``, 50 ps for ``mesh_clk``), with 16 ps planned. The mean
register latency at SS is about 250 to 290 ps, and clock slew at TT stays
within 40 ps against the limit of 60 ps. ``mesh_clk`` keeps its own tree
to the two fenced columns at 1.0 GHz, beside the faster core tree, and
the mesh paths keep the 970 ps of section 6.3. Every mesh clock buffer
whose loads lie in one fence is placed in that fence at the centre of its
loads, level by level from the leaves up, so that the upper levels do not
stack at the ends of the columns.

The static drop target of the speed grade is that of the regrid build:
within 3% on each rail, and below the frozen build's 9.68 mV on VDD and
8.93 mV on VSS. At 800 ps the dynamic power rises by up to 943/800, to
about 92 mW on the workload against 83.2 mW, which scales the regrid
build's 7.33 and 6.65 mV to about 8.1 to 8.7 mV and 7.4 to 7.9 mV.


15.4 Recipe
-----------

The speed grade takes the regrid build's recipe. The following table
gives what differs and the path class of the starting point that each
change serves.

==============================  ====================================================  ==================
Step                            Change                                                Path class
==============================  ====================================================  ==================
synthesis                       against the speed grade's constraints (800 ps)        merge loop,
                                                                                      pooling, bank
                                                                                      issue, index
synthesis                       bars the cells that the kit update bans, since the    (kit update)
                                netlist is new
floorplan                       the recovery floorplan stage on the new netlist,      (drop-in)
                                then the grid of section 9.1 drawn again, as in the
                                regrid build
placement and tree              timing-driven against 800 ps, same settings           all core classes
tree                            SRAM clock lead bounded at 70 ps (section 15.3)       merge loop
tree                            mesh clock buffers spread into the fences level by    (drop)
                                level (section 15.3)
hold repair                     input ports that miss hold take a delay cell as       core ports, mesh
                                their own buffer before repair (section 15.5)
repair margins                  unchanged: 20 ps setup and 5 ps hold at the tree,     all
                                15 and 5 ps after routing
==============================  ====================================================  ==================

The macros stay at the regrid build's places, since no path class of the
starting point ends at a macro from a register placed out of reach.


15.5 Hold cells at input ports
------------------------------

The regrid build has 527 more hold cells than the recovery build, nearly
all at input ports, though the two differ only in the grid. The grid's via
stacks change the global placer's routing estimate, which moves cells by
about half a micron. The tree builder then clusters the sinks into a
different tree, one level deeper, whose mean arrival is 9.6 ps later at SS.
That shift costs input hold almost nothing, since the port delays count
from the mean. What costs is the branch of the two ingress slot gates,
which feeds all 512 ``s_pil_tdata`` registers. It moved from 2.8 ps before
the mean to 1.8 ps after it at FF. Each input port's hold is timed against
the mean arrival at a reference register, with no common clock path to
credit, so the derates of a 150 ps tree alone leave each port about 25 to
30 ps short at FF. One HB4xp67 (about 29 ps) covers such a port in the
recovery build, and the later branch pushed 256 ports past that step, to
2.6 smaller hold cells each (669 against 259).

The cost thus rests on where one gated branch falls, which the recipe
leaves to chance, and on hold repair building each port's delay from
small cells after the port buffer. The speed grade does not place the
branches, but it takes the second cause away at the port. Before hold
repair, each data input port that misses hold, has more than 100 ps of
setup slack and whose buffer drives at most two pins gets the delay cell
as its own buffer in place of the buffer that the tree stage inserted.
A swap that leaves the port less than 100 ps of setup slack, or an edge
slower than 200 ps at SS (the limit is 320 ps, and the kit update adds
12% to the wire capacitance of M2 to M5), is taken back. This keeps the
cell off ``m_bev_tready`` and ``m_idx_tready``, though hold repair later
made the buffer of ``m_idx_tready`` an HB2xp67 in the speed grade's
layout, as it had made port buffers of the earlier builds delay cells.
Hold repair then adds
only what is still missing, which at the mesh inputs can still be one
cell. The project's hold check counts these port delay cells together
with the hold cells against the targets. Repair had already made 32 port
buffers of the recovery build and 43 of the regrid build delay cells, so
counted the same way those builds have 1,167 and 1,705 cells.


15.6 Results
------------

The speed grade met its targets. The following table compares it with the
regrid build, each from its sign-off run (run 34 for the regrid build,
run 38 for the speed grade, which the release run 39 gave again). Hold
cells and standard cells are counted on the final layout by the project's
hold check, with the port delay cells of each build counted as hold cells.

==================================  ======================  ======================
Figure                              Regrid (943 ps)         Speed grade (800 ps)
==================================  ======================  ======================
Setup WNS at SS, FF (ps)            +119.8, +269.2          +62.0, +220.9
Hold WNS at SS, FF (ps)             +19.0, +4.4             +20.4, +5.8
Hold cells, of which port delay     1,705, 43               1,335, 854
cells
from input ports                    1,544                   382
on internal paths                   118                     99
Standard cells                      38,028                  36,286
Standard cell area (um²)            5,979.3                 5,923.0
SLVT share                          0.72%                   3.53%
SRAM clock lead at the tree stage   53.9 to 61.8 ps         49.2 to 61.3 ps
Port register skew, core and mesh   12.3, 15.2 ps           10.0, 29.2 ps
Static drop, VDD and VSS            7.33, 6.65 mV           7.46, 6.43 mV
Wire length (um)                    661,423                 622,768
Power on the workload at TT (mW)    83.24                   89.68
==================================  ======================  ======================

Every path class of section 15.1 closed with room at SS: the merge loop at
+119.1 ps, pooling at +121.9 ps and the bank issue at +118.5 ps. The worst
setup path is again ``m_idx_tready`` to the index FIFO count, at +62.0 ps
against its budget of 360 ps outside. The worst hold path at FF stays in a
bank's datapath (``u_bank3.s2_data[103]`` to ``s3_data[103]``, +5.8 ps).
Hold cells and port delay cells together fell by 370 against the regrid
build counted the same way, and the standard cells by 1,742. Power rose by
6.4 mW, less than the 943/800 scaling of section 15.3, and both rails stay
below the frozen build's drop.


16. Spare cells and the tile-number ECO
=======================================

The spare build is the speed grade (section 15) with a planned set of
spare cells, so that a functional change found after a top has taken the
block can be made in metal alone. The tile-number build is the first such
change: a metal-only ECO on the spare build's routed database that puts
the tile number of each index entry on ``m_idx_tdata[31:24]`` (Euskirchen-PSD
interface, section 3.4). Both builds are held to the speed grade's limits
at 800 ps and drop in for the regrid build with its LEF abstract. The
RTL, the bench and the constraints of the other builds are unchanged, and
both builds read the speed grade's constraint files as they are.

16.1 Spare cells
----------------

The spare cells are LVT cells of the kit that the update of section 11
does not ban. Each cluster holds the mix in the following table, and the
index cluster holds more: the change of section 16.3 as synthesis maps it
to these masters, and about a third as much again.

======================  ===============  ============  =====================================
Cell                    Kind             Per cluster   Index cluster
======================  ===============  ============  =====================================
SDFHx1                  scan flop        2             12
INVx2                   inverter         3             16
NAND2x1, NOR2x1         gates            3 each        12 each
AND2x2                  gate             2             20
OR2x2                   gate             2             8
XOR2x1, XNOR2x1         gates            2 each        8 each
AOI21x1, OAI21x1        gates            2 each        8 each
BUFx2                   buffer           2             6
HB4xp67                 hold delay cell  2             8
======================  ===============  ============  =====================================

The clusters are placed from the data flow, at the mean place of the
registers of the logic that they serve, as given in the following table.
Control logic gets the clusters, and the datapath and the mesh stages get
none.

===========  ======================================  ========  =========  ===============
Cluster      Registers                               Clock     Cells      Farthest spare
                                                                          from the centre
===========  ======================================  ========  =========  ===============
ingress      ``u_ingress``                           core      27         3.1 um
occupancy    ``u_occupancy`` (collision steering)    core      27         3.4 um
bank0        bank 0's issue and datapath             core      27         38.1 um
bank1        bank 1's issue and datapath             core      27         2.5 um
bank2        bank 2's issue and datapath             core      27         21.8 um
bank3        bank 3's issue and datapath             core      27         2.5 um
tilectl      ``u_tilectl``                           core      27         4.8 um
pool         ``u_pool``                              core      27         7.6 um
index        ``u_index.out_*`` (stream register)     core      126        5.7 um
registers    ``u_regs`` and ``u_cdc``                APB       27         2.6 um
===========  ======================================  ========  =========  ===============

The logic of banks 0 and 2 fills the channel between their macros, so
their clusters sit at the channel's north and south ends, the nearest
free rows, 20 to 38 um from the mean place of their registers. The cells
of a cluster stand within a few microns of each other, so logic built
from one cluster has short wires inside it and one longer wire to the
bank's logic (about 35 um, some 15 ps at SS).

That is 369 spare cells and 53 tie cells. The spares are 1.0% of the
speed grade's 36,125 standard cells after its tree stage and 0.8% of their
area, within the bound of 2% of cells and area. The spares are placed
after the speed grade's tree stage (flow/spares.tcl), on free sites
nearest each cluster's centre, with one free site on each side so that
their pins stay reachable later, and are then fixed. Every spare input
but the flops' clock pins, the flops' data, scan input and scan enable
included, is tied low by a tie cell of its cluster, which drives at most
16 inputs. Outputs are left unloaded. Spares and tie nets are kept
from repair and resizing (dont_touch). The spare flops stay out of the
scan chains and out of the tree build, which is done before they exist.
A flop with its clock pin tied is a register without a clock, which
sign-off's check of constraints refuses, so each spare flop's clock pin is
hung on one of the nearest leaf nets of its cluster's clock, at most two
spares a leaf. The index cluster's flops take leaves that no clock gate
feeds. The tree, the scan chains and every repair before the spare stage
are the speed grade's own.

The project's checks count spares apart. The hold check leaves unused
spares and their tie cells out of the standard cells behind the hold share
and counts a spare delay cell as a hold cell once an ECO wires it in. The
scan trace reports unused spare flops apart from unchained flops, and a
spare flop that an ECO clocks must be in a chain. Cell and area figures
of the run record give the spares on a line of their own.

16.2 Spare build
----------------

The spare build is the speed grade's netlist and recipe to the tree
stage, then the spare stage, then the speed grade's routing and last
repair stages unchanged. Its abstract must equal the regrid build's byte
for byte, and it is held to every target of the speed grade: setup at
800 ps, hold with 8 ps at SS and FF in both modes, at most 2,000 hold
cells and less than 5% of standard cells (spares left out), SLVT at most
28%, clock slew at TT within 60 ps, static drop within 3% per rail, no
signal net above M7, clean routing, DRC and LVS, and an ingress excess of
at most 0 with the locked bench.

16.3 Tile number
----------------

The change adds an 8-bit counter to the stream register of ``psd_index``.
It is cleared by the unit's synchronous core reset and advances when an
entry with ``m_idx_tlast`` is transferred (``out_valid_q``,
``m_idx_tready`` and ``out_last_q`` all high), and its value drives
``m_idx_tdata[31:24]``. The change is a patch of the RTL, the reference
model and the bench (eco/tile_number), which make applies to a copy of the
sources, as the ECO rule of the requirements asks. The bench keeps all its
checks, expects the tile number in the top byte, and adds the cases of the
interface's section 3.4 within its existing runs: more than 256 short tiles
for the wrap, a core reset in mid-tile, a transfer in the first cycle
after a core reset, an APB reset alone in mid-traffic and back-pressure on
the index stream.

16.4 Metal-only ECO
-------------------

The ECO is a stage on the spare build's final database (flow/tile_number.tcl)
that changes wiring only: no cell is added, removed, resized or moved, and
the base layers stay as they are.

The new logic comes from synthesis. The patched RTL is synthesized with
the speed grade's script and constraints, which gives the netlist that
sign-off's equivalence check takes. It is synthesized a second time with
every kit cell barred but the spare masters (the flop as its synthesis
twin DFFHQNx1), and scripts/eco_plan.py takes from that netlist the fan-in
cones of the eight new registers and of the eight output ports, back to
registers, ports and cells that the layout already holds
(``u_index.out_valid_q``, ``u_index.out_last_q``, the port
``m_idx_tready`` and the core reset select ``u_core_rst_sync.u_bypass``).
Gates between them are new and are put, in order from the cone's inputs,
each on the free spare of its master nearest the mean place of its
drivers. The mapping reads the speed grade's constraints with
``m_idx_tready`` 250 ps later than its budget, because the leaf of the new
flops runs 30 ps ahead of the mean arrival at SS and the spares, of fixed
drive and a few microns apart, are slower than the gates that synthesis
sizes (constraints/psd_top_tile_number.map.sdc, read by that synthesis
only). Mapped with 120 ps on the spare build of release 1.9, the carry
chain took ten gates behind ``m_idx_tready`` and missed setup by 48 ps at
SS; mapped so, it takes at most five. The result is 8 flops and 45 gates
(17 AND2, 10 inverters, 6 NOR2, 5 OAI21, 4 buffers, 2 XOR2 and 1 AOI21). With the
eight bit copies and the delay cell below, the ECO uses 62 spares, all of
the index cluster.

In that netlist each of the eight port nets is both the output of the
counter and the state that its carry logic reads. The ECO keeps each port
net for its port alone and gives the logic its own copy of the bit, from
a spare NAND2x1 with both inputs on the flop's output, beside the port's
inverter. A port net that fed the logic would let the top's load on the
pin slow the paths from ``m_idx_tready``, and the timing models, which
are written at the pins' largest load, read those paths 30 ps late at SS.
The stage stops on any changed net without exactly one driver.

The new flops are moved from the leaves that they were parked on to the
leaf net of the core tree that clocks ``u_index.out_valid_q``, which is
ungated, since the counter must follow every transfer and every reset. The
eight clock pins add about 5 fF to the leaf, which moves its arrival by a
picosecond or two. The counter's inputs come from registers on the same
leaf, so the skew on its paths is near zero. The flops take the scan enable from the net of ``u_index.out_valid_q``
and join its scan chain right after it, in order of the counter's bits:
the scan input of the register that followed ``u_index.out_valid_q`` moves
to the last new flop's output. That chain grows by eight flops; the other
chains keep their lengths, and the chain lengths of the ECO build are given
in the run record.

Hold is met with spare cells only. The counter's paths from registers
start on its own leaf and pass at least two gates. ``m_idx_tready`` has a
minimum input delay of 0 from the mean arrival, and at FF the leaf of the
new flops runs about 25 ps after that mean, so the port enters the new
logic through a spare HB4xp67 delay cell of the index cluster. It is
tapped at the port, ahead of the port's own buffer (an HB2xp67, 60 ps at
SS), so that the new paths keep their setup margin. The existing paths
from ``m_idx_tready`` see the port's load rise by about 2.3 fF and lose
up to 8 ps of setup.

The new logic takes the core reset at the root of its tree, the output of
``u_core_rst_sync.u_bypass``, which stands about 15 um from the index
cluster and nearer to it than any buffered copy. Its three new loads and
the wire slow every core reset endpoint by about 20 ps at SS, which all
keep more than 100 ps of slack.

The wires of every net whose pins change are removed and the router routes
them again: the new nets, the eight port nets, the leaf clock net and the
leaves that the new flops were parked on, the scan enable net, the nets of
the cone's inputs, the scan hop, and the tie nets that lose loads. The
tie cells that drove the eight ports stay in place and each takes over one
input of the nearest unused spare from its cluster's tie cell, since
sign-off counts a cell left without any connection as removed. Only metal
and via masks (M1 to M7, V0 to V6) are expected to change, and
scripts/compare_masks.py lists the masks that differ between the spare
build's GDS and the ECO's and fails on any difference in a base layer. The
sign-off configuration of the ECO takes the patched copy as its design,
the first synthesis as its reference netlist, and a frozen table against
the spare build's final DEF that keeps ports, placement, base layers,
pins, pin order, outline and the M8, M9 and V8 straps, with a goal that
holds the sum of cells added, removed, resized and moved at 0. The
constant-output entry of the eight port bits is left out of it.

16.5 Results
------------

Both builds met their targets. The following table compares them with the
speed grade, each from its sign-off run (run 39 for the speed grade, runs
44 and 45 for the spare and tile-number builds, which the release run 46
gave again). Hold cells and standard cells are counted by the project's
hold check with the spares and their tie cells left out.

==================================  ===============  ===============  ===============
Figure                              Speed grade      Spare build      Tile number
==================================  ===============  ===============  ===============
Setup WNS at SS, FF (ps)            +62.0, +220.9    +96.4, +238.3    +57.8, +225.6
Hold WNS at SS, FF (ps)             +20.4, +5.8      +18.6, +5.3      +19.2, +5.7
Hold cells                          1,335            1,423            1,424
Standard cells                      36,286           36,479           36,471
Spare and tie cells                 none             369, 53          369, 61
Spares in use                       none             none             62
SLVT share                          3.53%            2.22%            2.22%
Static drop, VDD and VSS (mV)       7.46, 6.43       7.27, 6.45       7.27, 6.45
Power on the workload at TT (mW)    89.68            89.57            89.57
==================================  ===============  ===============  ===============

The spare build's routing and repair start again from the tree with the
spares in place, and came out with 88 more hold cells and setup 34 ps
higher on the same path. The tile-number build's worst setup path is its
own counter's, from ``m_idx_tready`` through the spare delay cell and
seven gates. The tile-number build's standard cells are the spare build's
less the eight port tie cells, which it counts with the spares, and its
one extra hold cell is the spare delay cell at ``m_idx_tready``.


17. Test modes
==============

The block is tested for stuck-at faults through its eight scan chains
(section 10, and the Euskirchen-PSD interface, section 7). The tester loads a
pattern in shift mode, gives one capture pulse in capture mode, and unloads
the response in shift mode while it loads the next pattern. Every build has
both test modes, with the same constraint files and chain lengths, and
the tile-number build adds its eight counter flops to chain 0.

17.1 Clocks
-----------

The tester drives ``core_clk``, ``mesh_clk`` and ``apb_pclk`` from its one
100 MHz clock, so in both test modes the three clocks have the same period
and the same edges at their pins. The constraints time them as related
clocks. Their trees differ in insertion delay, which appears as skew
between the domains, as given in the following table for the regrid build
(sign-off's figures of run 48, equal in run 50, release 1.6).

==========  =============  =============
Clock       Mean at SS     Mean at FF
==========  =============  =============
core_clk    242.5 ps       144.4 ps
mesh_clk    238.7 ps       147.9 ps
apb_pclk    57.8 ps        34.5 ps
==========  =============  =============

Each capture cycle pulses exactly one domain, and the other two clocks stay
low. The only paths between domains are the crossings of section 4.6
between ``apb_pclk`` and ``core_clk``. In capture they are launched by the
last shift edge and captured one tester period later, within their bound
of one core period, which is 10 ns in the test modes. The crossings have no
hold check in any mode, so two domains must never be pulsed in the same
capture cycle: the core registers clock about 185 ps after the APB
registers at SS and would take the new APB data. The mesh domain has no path to
or from the other two.

17.2 Capture cycle
------------------

In the capture cycle ``scan_en`` is 0, so every scan flop takes its
functional input. The other parts of the block behave as given in the
following table.

====================  =====================================================
Part                  Capture cycle
====================  =====================================================
Clock gates           ``scan_en`` is the test enable of every gate, so each
                      gate follows its functional enable as the pattern
                      loaded it. The gate's latch takes the enable while the
                      clock is low, so ``scan_en`` must fall before the
                      capture edge (section 17.3).
SRAM macros           Clocked by ``core_clk``. A macro whose select and
                      write enable the pattern sets reads or writes, but its
                      read data appears only after the capture edge. A read
                      register that loads from the macro takes the word
                      left there by the last shift edge, which the pattern
                      does not set, so that capture is unknown. A forwarded
                      read takes the write data, and a register that does
                      not load keeps its value.
Reset synchronizers   ``test_mode`` takes each domain's reset straight from
                      its pin. The tester holds ``core_rst_n`` and
                      ``apb_presetn`` high from the first load edge to the
                      last unload edge, so both resets are static. The
                      synchronizer flops are in the chains and take the pin.
Mesh stages           Clocked by ``mesh_clk`` alone, so they capture only in
                      a mesh pulse.
Index byte            ``m_idx_tdata[31:24]`` is tied low in every build but
                      the tile-number build, where the counter flops drive
                      it and capture in a core pulse.
Spare cells           Inputs tied and outputs unloaded. The spare flops hang
                      on a leaf of their cluster's clock with D, SI and SE
                      tied, so they capture a constant and are in no chain.
====================  =====================================================

17.3 Tester timing
------------------

Capture keeps the port timing of the shift mode, as given in the following
table. Each delay counts from the mean clock arrival at the registers of
the port's domain, as in every mode (section 6.3), and the functional ports
keep the fraction of the period that they have in functional mode.

=========================  =========  ==============  =========================
Ports                      Clock      Input, output   Note
=========================  =========  ==============  =========================
pillar ingress             core_clk   0 to 40%
BEV and index streams      core_clk   0 to 45%
mesh bus                   mesh_clk   0 to 55%
APB                        apb_pclk   0 to 50%
scan_in, scan_out          chain's    0 to 50%
scan_en, test_mode         all three  0 to 50%        input delay on each clock
core_rst_n, apb_presetn    own        static          bounded by one period
=========================  =========  ==============  =========================

``scan_en`` carries an input delay on each of the three clocks, so it may
move as early as the APB mean arrival, the shortest of the three, while
core and mesh flops clock up to about 200 ps later. In the capture cycle it
falls after the last shift edge and must settle before the capture edge,
and it rises after the capture edge and must hold until every SE pin has
seen that edge. Its setup and hold are timed from the pin to every SE pin of
a scan flop and a clock gate.

17.4 Scan enable network
------------------------

The layout buffers ``scan_en`` as a tree of 289 to 433 buffers and
inverters to its 9,131 loads: the SE pins of the 9,098 scan flops and of
the 33 clock gates (9,139 and 9,106 in the tile-number build). The spare
flops' SE pins are tied and are not loads.
A stage after the last stage of each build (``flow/scan_enable.tcl``) puts
HB4xp67 delay cells between the pin and the tree. The first is the pin's
buffer, and further cells are added until the placement estimate,
corrected by the extracted start, gives hold of 15 ps at SS and FF. In the
frozen, speed grade, low-power and compact builds, whose trees begin at
loads far from the pin, a BUFx4 behind the last delay cell drives the
tree, since that cell's edge over the wire would pass the 320 ps slew
limit. New cells go on sites freed of fill and decap cells within 6 um of
the pin, the gaps are filled again, and only the changed nets are routed.
The spare build wires its own spare HB4xp67 cells of the index cluster
instead, in metal alone, so that the stage changes none of its base
layers. The stage
stops on any router violation and on a ``scan_en`` path that misses at
its own extraction. The ECO build starts from the frozen build's final
database, so its stage finds the pin buffered and changes nothing, and the
tile-number ECO, which runs no such stage, starts from the spare build's.
The finished layout ahead of the stage is kept as ``6_finish``. The
figures of each build are given in the following table, from the hand-off
step of run 48, equal in run 50 (release 1.6), and for the low-power
build (section 18) from its hand-off after run 61, and for the compact
build (section 19) from its hand-off after run 69. Cells counts the
buffers and inverters of the tree, with the delay cells in parentheses (in
the ECO build the frozen build's, in the spare and tile-number builds two
spares; the low-power build's count holds its BUFx4 driver as well). Latency runs from the pin to
the earliest and the latest SE pin, slew is the slowest at an SE pin at SS
and FF, setup is the worst slack at SS and hold the worst at SS and FF.
Settle is the time by which ``scan_en`` must be stable before the capture
edge at SS, and hold after the time for which it must stay after that
edge, the larger of SS and FF; both count from the tester's edge at the
clock pins, with the edge at the three clock pins at the same time. All
times are in ps.

===========  =====  =======  ============  ==========  ========  ======  =============  ======  ==========
Build        Loads  Cells    Latency SS    Latency FF  Slew      Setup   Hold           Settle  Hold after
===========  =====  =======  ============  ==========  ========  ======  =============  ======  ==========
frozen       9,131  406 (3)  247 to 1,613  128 to 888  274, 224  +3,017  +64.8, +16.6   1,741   25.8
ECO          9,131  406 (3)  253 to 1,643  132 to 901  290, 228  +2,987  +69.0, +18.2   1,769   23.9
recovery     9,131  433 (3)  251 to 1,599  132 to 888  289, 243  +3,034  +73.1, +18.9   1,726   22.4
regrid       9,131  433 (3)  243 to 1,598  127 to 887  266, 223  +3,038  +60.3, +14.8   1,720   28.1
speed grade  9,131  289 (2)  303 to 1,794  152 to 962  260, 230  +2,836  +104.6, +33.3  1,892   24.3
spare        9,131  294 (2)  295 to 1,786  147 to 959  263, 255  +2,844  +96.7, +27.5   1,884   30.7
tile number  9,139  294 (2)  298 to 1,788  149 to 959  263, 255  +2,842  +99.4, +28.5   1,885   28.5
low power    9,153  449 (4)  251 to 1,640  136 to 938  306, 240  +2,974  +53.3, +17.9   1,777   25.1
compact      9,153  401 (4)  246 to 1,474  133 to 909  306, 253  +3,123  +52.5, +16.1   1,651   26.3
===========  =====  =======  ============  ==========  ========  ======  =============  ======  ==========

The constraints set no slew limit of their own, so the cells' limit of
320 ps binds, and the slowest edge at an SE pin is 290 ps. A top meets the
block's timing if it settles ``scan_en`` at least 1.9 ns before the capture
edge, holds it at least 31 ps after it, and drives the pin as a BUFx4 does
(the driving cell of every input in the constraints).

17.5 Load, capture and unload
-----------------------------

The routed netlist of each build that a top takes (regrid, speed grade,
spare and tile number) is simulated through whole patterns (``make
scan-capture``). Each pattern holds random values on every functional input
and random contents in every SRAM macro, loads a random pattern into all
eight chains, lowers ``scan_en`` at a falling edge, pulses one domain's
clock once, raises ``scan_en``, and unloads all eight chains. Eight patterns
pulse each domain. The expected response comes from a second run of the
same netlist, in which the register models can be loaded: the pattern is
deposited into the flops through a map of chain positions taken from the
netlist, the macros get the same contents and read words, and the same
domain is clocked once with ``scan_en`` at 0. The flops of the domains that
are not pulsed must come out as loaded. Before each capture, the reference
run shifts its deposited state by one position and checks that each value
reached the next flop of its chain with the expected polarity, which proves
the map against the netlist. The simulation has no cell delays, so it
checks the scan function and not its timing. The two bad inputs must each
fail with their own message (``make scan-capture-bad``): the map with two
positions of chain 3 exchanged, and ``scan_en`` falling 1 ns after the
capture edge. The results of run 49, equal in run 50 (release 1.6) but
for their run times, are given in the following table, with
the flops that the pulses changed in the reference, summed over each
domain's eight patterns (core, mesh, APB), the map faults of the
exchanged positions, and the mismatches with the late enable.

===========  =====  ========  =======  ======  =======  ==================  ==========  ===========
Build        Flops  Patterns  Bits     Misses  Unknown  Flops changed       Map faults  Late enable
===========  =====  ========  =======  ======  =======  ==================  ==========  ===========
regrid       9,098  8, 8, 8   218,352  0       0        8,691, 4,340, 107   42          36,363
speed grade  9,098  8, 8, 8   218,352  0       0        7,878, 4,277, 81    42          36,483
spare        9,098  8, 8, 8   218,352  0       0        7,878, 4,277, 81    42          36,483
tile number  9,106  8, 8, 8   218,544  0       0        9,109, 4,302, 115   48          36,378
===========  =====  ========  =======  ======  =======  ==================  ==========  ===========

17.6 Results
------------

Every build signed off with the capture mode in run 48 (``signoff run
--record``, which sign-off runs apart from the release bars, in a working
build folder), and again with the release bars in run 50 on a clean
checkout (release 1.6), with every figure equal. The following table gives the capture mode's worst slack of
any path at SS and FF, and the functional setup at SS and hold at FF
against those of release 1.5, all in ps. Setup in capture is set by
``scan_en`` in every build, and capture hold by the same internal or port
paths as in the functional and shift modes, since those have the same
hold uncertainty and the delay cells hold every ``scan_en`` path above
them.

===========  ====================  ===================  =================  =============
Build        Capture setup SS, FF  Capture hold SS, FF  Setup SS, hold FF  Release 1.5
===========  ====================  ===================  =================  =============
frozen       +3,017, +3,765        +17.3, +4.0          +164.3, +4.0       +164.3, +4.0
ECO          +2,986, +3,750        +16.9, +5.4          +158.3, +5.4       +158.3, +5.4
recovery     +3,036, +3,761        +19.2, +3.4          +121.9, +3.4       +121.9, +3.4
regrid       +3,039, +3,765        +19.0, +4.4          +119.8, +4.4       +119.8, +4.4
speed grade  +2,836, +3,694        +20.4, +5.8          +62.0, +5.8        +62.0, +5.8
spare        +2,844, +3,696        +19.1, +5.3          +97.0, +5.3        +96.4, +5.3
tile number  +2,841, +3,697        +19.1, +6.2          +57.8, +6.2        +57.8, +5.7
===========  ====================  ===================  =================  =============

The stage changed only the ``scan_en`` nets and the cells next to its pin,
so the functional and shift figures of the frozen, recovery and regrid
builds and the speed grade are those of release 1.5. The spare build's
routing changed around the index cluster, and the tile-number ECO was
routed again on it, which moved their figures by up to 0.6 ps. The hold
cell counts are release 1.5's, but the spare and tile-number builds count
the two spare delay cells of ``scan_en`` among theirs (1,425 and 1,426).


18. Power recovery
==================

The low-power build (``psd_top_lowpower``) takes the regrid build's place
in a top with a core clock of 943 ps. Its outline, rows, macro places,
fences, taps, ports, signal pin shapes and M9 supply straps are the regrid
build's, and its LEF abstract is the regrid build's byte for byte. Its
RTL is the frozen RTL with clock gates added on macros and registers that
seldom load, and its layout recipe is the regrid build's. Its power on the
workload at TT must be 80.0 mW or less, against 83.24 mW for the regrid
build, and every other limit of this specification holds unchanged.

18.1 Where the power goes
-------------------------

Sign-off reports the power of the final netlist with its extracted
parasitics on the activity of the testbench's workload run (4,778 ns at the
943 ps core period). The regrid build, laid out again from the commit of
release 1.6, gives 83.239 mW, the figure of release 1.6 (run 51). Internal
power is 38.64 mW, switching 12.26 mW and leakage 1.34 mW, which sum to the
52.24 mW of the Liberty views, and sign-off adds this specification's 3.5
and 1.5 mW for each 64x256 and 256x32 macro (31.0 mW) on top. By sign-off's
groups, the clock network takes 4.30 mW, registers 7.59 mW, other logic
10.19 mW and the macros 61.16 mW.

The following table divides the Liberty part by unit and kind, from
sign-off's power of each instance (``scripts/power_table.py --summary``).
A logic cell is counted with the registers, macros or ports that it feeds,
and a clock buffer with its clock and whether a gate is above it. The last
two columns are the low-power build with measures 2 and 3 of section 18.2
alone (run 58) and with measures 1 to 3 (run 60), in mW.

======================================  ======  ========  ==========  ==========
Group                                   Cells   Regrid    2 and 3     1 to 3
======================================  ======  ========  ==========  ==========
SRAM macros (Liberty views)             10      30.158    30.132      11.254
``core_clk`` tree, ungated branches     139     1.434     1.243       1.106
``core_clk`` tree, gated branches       297     0.722     0.800       0.784
``mesh_clk`` tree                       283     1.998     2.069       2.087
Clock gates                             33      0.138     0.139       0.216
Mesh stage registers                    1,088   3.143     3.424       3.172
Mesh span (repeaters and inverters)     3,500   4.720     3.696       4.744
Occupancy registers                     512     0.638     0.076       0.076
Bank registers, gated                   5,192   1.773     1.811       1.824
Bank registers, ungated                 84      0.186     0.176       0.178
Bank datapaths (logic and repeaters)    11,441  3.063     2.884       3.009
Pooling registers                       1,066   0.600     0.622       0.621
Pooling logic and repeaters             6,312   0.785     0.733       0.775
Ingress registers                       592     0.656     0.658       0.660
Index registers                         338     0.423     0.377       0.383
Occupancy, ingress and index logic      2,608   0.302     0.358       0.368
Registers, counters and synchronizers   937     0.174     0.110       0.109
Hold cells                              1,662   0.363     0.365       0.417
Port buffers                            1,760   0.911     0.889       0.903
Other logic, repeaters and ties         187     0.049     0.037       0.035
Total                                   38,041  52.239    50.599      32.721
Sign-off's power (with 31.0 mW)                 83.239    81.599      63.721
======================================  ======  ========  ==========  ==========

The macros' timing views charge 1.345 pJ on each edge of the clock pin,
whether the macro is enabled or not, and nearly nothing for an access. At
1.06 GHz this is 2.86 mW a macro and 28.6 mW for the ten. The banks'
macros are enabled in 22 % of the cycles of the workload and the list
macros in 81 %.

The mesh passes every bit in every cycle, and the workload moves half of
them, so its two stages and the span between them take 7.9 mW, and its
tree 2.0 mW. The span is 226 um long for every bit, over the macro
columns, and takes 52 to 62 fF a bit, most of it wire. Layouts of one
recipe differ by up to 1.0 mW in the span alone (3.70 to 4.74 mW in runs
51 to 59), as its repeaters are sized and placed by the repair steps, so a
change of less than that is not judged from one layout.

The 33 clock gates of release 1.6 cover 7,008 registers. The following
table gives the share of cycles in which each gate's enable is high on the
workload.

==========================================  ==========  ============
Gates                                       Registers   Enable duty
==========================================  ==========  ============
Bank issue stage, each bank                 265         0.20
Bank forward stage, each bank               264         0.04
Bank write stage, each bank                 257         0.04
Bank read registers, each buffer            256         0.12
Ingress slots, each                         282         0.40
Pooling level, output and skid              514, 256,   0.20
                                            258
Index FIFO places, each                     26          0.20
Index list write data, each                 32          0.40
Index stream output                         24          0.81
Status snapshot                             32          0.001
==========================================  ==========  ============

Of the 2,090 registers that no gate covers, the mesh stages (1,088) take a
new value in half the cycles and must be clocked in every cycle, and the
APB registers (79) run at 100 MHz. The occupancy words (512 registers,
0.64 mW) change in 0.3 % of the cycles, the upper halves of the three
event counters (48) almost never, and the index unit's held entry (35)
never on the workload. Its new entry (35) loads in 81 % of the cycles.
The other 376 core registers (bank addresses and enables, pooling state,
index pointers, counters' lower halves and synchronizers) take 0.55 mW
together.

18.2 Measures
-------------

The following table lists the measures in the order in which they were
taken, each with the saving that the tables above lead to expect and the
saving measured by sign-off's power. A measure that changes the RTL is a
patch to a copy of it (``eco/lowpower/rtl.patch``, applied by ``make
lowpower-src``), and each new gate is a ``psd_icg`` whose test enable is
``scan_en``, as for every gate of section 10.

===  ============================================  ========  ==========  ==========
No.  Measure                                       Expected  Measured    Kept
===  ============================================  ========  ==========  ==========
1    A gate on each macro's clock, enabled by the  18.9 mW   17.88 mW    yes
     macro's own chip enable (10 gates)
2    A gate on each bank's occupancy words of      0.55 mW   1.64 mW     yes
     each buffer (8 gates of 64 registers), open   (with 3)  (with 3)
     for reset, a release or a set
3    Gates on the index unit's held entry (35      0.10 mW
     registers) and on the counters' upper halves
     (3 of 16)
4    Tree aimed at a 50 to 65 ps register clock    1.2 mW    1.2 to      no
     slew (clock_tree_synthesis -max_slew)                   2.4 mW
5    Mesh span kept on M6 and M7                   0.5 mW    -0.56 mW    no
6    Power priced in placement and repair, from    not       -0.34 to    no
     the workload's port activity                  known     -0.52 mW
===  ============================================  ========  ==========  ==========

Measure 1 takes away the clock edges that reach a macro in a cycle without
an access. A macro whose enable is low does nothing on an edge and keeps
its read data, so the macro sees the same accesses with or without the
other edges; the lockstep run of section 18.4 compares both forms at every
port. Its saving is as the macros' views count it, and it meets the
power goal alone: without it the measures kept give 81.60 mW (run 58). On
silicon the saving depends on how much of its clock energy a macro already
saves when its enable is low, which the views do not tell. The gate adds
an ICGx1 between the tree and each macro clock pin, and the tree builds
the SRAM clock lead of section 6.2 through it (51 to 58 ps at SS).

Measures 2 and 3 together saved 1.64 mW in run 58, of which about 0.9 mW
comes from the occupancy words and their tree branches and the rest from
the mesh span, which came out 1.02 mW lower in that layout (section
18.1). A gate on the index unit's new entry was dropped from measure 3,
since that entry loads in 81 % of the cycles.

Measure 4 cut the ``mesh_clk`` tree from 283 to about 80 buffers on the
regrid netlist, but the slower edges raised the registers' own power and
made the ``scan_en`` tree slower: with the 50 ps aim the low-power build
had 2,497 hold cells against the limit of 2,000, and with the 50 or 65 ps
aim a ``scan_en`` settle time of 2.40 to 2.45 ns against the 1.9 ns that
section 17.4 gives a top. It was taken back. Measure 5 follows from
the layer values of the updated kit (0.176 fF/um on M6 against 0.212 fF/um
on M4), but on the regrid layout the span's repeaters switched 0.54 mW
more, with the stacks of vias down to each repeater in the channels, and it
was taken back. Measure 6 had placement and repair price the power of
the workload's port activity against area, with and without giving up
slack beyond the target, and both layouts drew more. Vt and size choices
are left to the repair steps, which size for slack and area before
routing.

The mesh bus keeps exactly two register stages on ``mesh_clk`` and passes
every bit in every cycle, and the bank, pooling and ingress gates keep
the enables of section 10. No stimulus, period or share of annotated pins
of the workload run is changed.

18.3 Recovery floor
-------------------

Every clock keeps at least 25 ps of setup slack at SS in the functional
mode, and at least 0 in the shift and capture modes. The kit update took
6.0 ps from the frozen build's worst core path and 3.4 ps from its worst
mesh path (sections 13.7 and 17.6), and the floor leaves about four such
changes, so that a metal fix or a later kit update does not need the cells
to be sized again. No measure kept comes near it.

18.4 Results
------------

The low-power build was signed off with the release bars in run 61 (run
60 recorded its figures) and again in run 63 on a clean checkout, which
is release 1.7. The following table compares it with the regrid
build of release 1.6. Setup is the worst of any clock in the functional
mode at SS, and hold the worst of the three modes.

==================================  ================  ================
Figure                              Regrid            Low power
==================================  ================  ================
Power on the workload, TT           83.24 mW          63.72 mW
Setup at SS, functional mode        +119.8 ps         +93.3 ps
Hold at FF and SS, all modes        +4.4, +19.0 ps    +5.4, +13.2 ps
Capture setup at SS, FF             +3,039, +3,765    +2,972, +3,707
                                    ps                ps
Hold cells                          1,662 (4.37 %)    1,881 (4.84 %)
SLVT share                          0.72 %            0.52 %
Clock slew at TT                    31.8 ps           29.0 ps
Static drop, VDD and VSS            1.05 %, 0.95 %    1.14 %, 0.88 %
Clock gates                         33                55
==================================  ================  ================

The worst setup path runs from ``m_idx_tready`` to the index FIFO's count
(+93.3 ps), well above the recovery floor, and the worst mesh output
keeps +129.9 ps. The drop counts each macro at its fixed 3.5 or 1.5 mW,
so the macro gates do not lower it. The scan enable stage of this build
puts a BUFx4 behind its four delay cells to drive the tree, since the
last delay cell's edge at the tree's first loads was 361 ps at SS, over
the cells' limit of 320 ps (run 59); ``scan_en`` setup is then +2,941.9 ps
at SS in the stage's own timing. Its hand-off gives a settle time of
1,777 ps and a hold-after of 25.1 ps (section 17.4), within what a top is
told to give, and its LEF abstract is the regrid build's byte for byte.
In the trial top of the integration notes its functional and capture
models agree with flat timing within 1 ps in all 6 comparisons, but in
scan shift the models read the setup of ``m_idx_tready`` (into the index
FIFO's count, through the port's hold cell) 14.8, 10.6 and 8.6 ps
pessimistic at SS, TT and FF, over the trial's bar of 5 ps. The
functional model of the same path agrees within 0.3 ps. The extra
pessimism comes from the layout tool's model writer: holding the scan
enable of one flop off the path (``u_index.fifo_count_q[0]``) at 1 in a
functional model session moves the arc by the same amounts, while every
timed path stays the same (run 65). The fault stays open. The trial top
placed, supplied and routed the abstract with every bar passed.

The patched RTL passes the testbench's twelve runs with sign-off's
coverage (100 % of lines, 98.1 % of branches) and mutants (30 of 30 and
20 of 20, drawn on the patched RTL). Sign-off proves the routed netlist
equal to the synthesized netlist and to the patched RTL. A lockstep run
(``make lowpower-lockstep``) simulates the frozen and the patched RTL side
by side on the same stimulus in every run of the testbench and compares
every output port on both edges of every clock, 38.5 million comparisons
without a difference; a copy that holds one occupancy gate shut for the
first cycle it would open fails 10 of the 12 runs (``make
lowpower-lockstep-bad``). The equivalence checker, given the low-power
netlist against the frozen RTL, finds the designs different at the ten
macro clock pins, which it compares as outputs of a black box, so the
patch is not proved equal to the frozen RTL by it; the lockstep run stands
in. With each added gate read as an enable of the flops or the macro
behind it, the checker proves the low-power netlist equal to the frozen
RTL (run 70, the compact build's run record, section 5), on the
assumption that a macro ignores a clock edge while its chip enable is
low. Scan shift through all eight chains, load, capture and unload (24
patterns, 218,352 bits, no mismatch, both bad inputs refused), the
four-state reset run on the routed netlist, the hold cells by cause, the
grid, drop-in and floorplan checks pass on the build.


19. Compact build
=================

The compact build (``psd_top_compact``) is the low-power netlist of
section 18, the frozen RTL with ``eco/lowpower/rtl.patch``, laid out at a
core clock of 943 ps under the updated kit in an outline of at most
31,500 um², 11 % below the 35,420 um² fixed at RTL freeze. Its ports, the
edge of every pin and the order of the pins along each edge are those of
the released builds, so a top keeps its bus order. Its outline, pin
positions, supply straps, views and parasitics are its own. Every other
target of this specification holds unchanged: the aspect ratio of 1.6,
M1 to M7 for signals and M8 and M9 for supply, the clocks, uncertainty,
port budgets and modes, hold of 8 ps at SS and FF in all three modes, an
SLVT share of at most 28 %, at most 2,000 hold and port delay cells and
under 5 % of the cells, a static drop under 3 % a rail, the clock slew
limit, the throughput and the 25 ps setup floor of section 18.3 in the
functional mode at SS.

19.1 Where the area goes
------------------------

The released outline was sized for 51 % utilization of the frozen
synthesis (section 8.1), and the routed builds hold about 56 % of their
core in cells and macros. The following table divides the low-power
build's placement of release 1.7 by region, from its placed DEF
(``scripts/floorplan_figures.py``, ``make compact-figures``). Free area is
the area of the rows in the region, which are cut under the macros and
their keep-outs, and density is the cell area over it. Channels are
measured between facing macro edges and hold two keep-outs of 4 um.

=================  ==========  ==========  ============  ========
Region             Width (um)  Free (um²)  Cells (um²)   Density
=================  ==========  ==========  ============  ========
West mesh fence    5.994       543.6       221.6         0.41
Channel A          36.464      2,674.3     1,460.3       0.55
Center column      17.996      572.5       231.5         0.40
Channel B          36.464      2,674.3     1,431.0       0.54
East mesh fence    6.008       543.6       218.6         0.40
South band         27.000      6,333.6     1,155.7       0.18
North band         25.530      5,964.3     959.8         0.16
=================  ==========  ==========  ============  ========

The following table gives the same placement's cell area by unit and
the regions that hold most of it.

=========================  ==========  ==========================================
Unit                       Area (um²)  Where
=========================  ==========  ==========================================
Banks (four)               1,933       channels (1,393), south band (482)
Repair and port buffers    2,191       channels (1,223), bands (890)
Mesh stages                397         fences
Pooling                    393         channels (224), north band (102)
Ingress                    216         south band
Occupancy words            189         north band
Index unit                 126         center column (115)
Taps                       150         every region
Crossing and registers     78          north band
=========================  ==========  ==========================================

Each channel holds its bank's datapath (about 680 um²), about 610 um² of
repair and port buffers, pooling level 1 (90 to 135 um²) and taps. The
center column holds the index unit (115 um²) in the strip between the
bank macros and the list macros' keep-out. The bands hold the ingress,
steering and issue stages, the occupancy words, pooling level 2, the
crossing and the registers at 0.16 to 0.18, and the picture of the routed
build (run record 17) shows their corners empty. The mesh fences are 40 %
full. Global route of the same placement (``make lowpower-grt``) leaves no
overflow, with 18.8 % of the routing resource used. Across the cut
between the macro rows, the guides of channel A use 89 % of its M3
tracks, 53 % of its M5 tracks and 51 % of its M7 tracks. The macros and
their keep-outs are fixed and the channels are half full, so the bands,
the center column and the fences are where area can be recovered.

19.2 Outline and columns
------------------------

The outline keeps the aspect ratio of 1.6 and is rounded down to whole
rows (0.27 um) in height and whole sites (0.054 um) in width:

.. math::

   H = \left\lfloor \frac{1}{0.27}\sqrt{\frac{31{,}500}{1.6}} \right\rfloor \cdot 0.27
     = 140.130\ \mathrm{um}, \qquad W = 1.6\,H = 224.208\ \mathrm{um}

which gives 31,418.3 um². The core margin stays 1.08 um, so the core is
222.048 um by 137.970 um (30,636.0 um²). The synthesized cells and macros
of the low-power netlist (4,520.6 and 13,151.0 um²) fill 57.7 % of it at
the start, against 51.1 % in the released outline. The figures are held
in ``flow/compact_plan.tcl``, which the floorplan script places from and
the floorplan check reads (``make check-floorplan-compact``). The macro
rows keep their height of 94.08 um, so the two bands share 43.89 um
instead of 52.53 um. The columns from west to east are given in the
following table.

======================================  ============
Column                                  Width (um)
======================================  ============
first mesh stage (fence)                5.130
u_buf0 of banks 0 and 2                 33.25
channel A                               32.738
u_buf1 of banks 0 and 2                 33.25
center, keep-out, u_list0 and u_list1   13.298
u_buf0 of banks 1 and 3                 33.25
channel B                               32.738
u_buf1 of banks 1 and 3                 33.25
second mesh stage (fence)               5.144
======================================  ============

The plan asks for a center column of 13.32 um, and the site grid
places it at 13.298 um. The width comes from the center column, the
fences and the channels,
never from the macro rows. The list macros are 42.0 um tall and their
pins are on M4 along one long edge, so turned they would put those pins
across the M4 direction, and they cannot stand in a band of 22 um. They
stay in the center column, which now holds only the macro gap of
0.48 um, the pin keep-out of 4 um, the list macro (8.36 um) and the gap
to the next bank. The keep-out runs from the bank macro's edge without
pins to the list pins, so no row sliver is left there, and the index
unit moves to the bands above and below the list macros. A fence holds
three scan flops a row (4.05 um) with its end cells, and its width is
set by the supply straps (section 19.5). The channels take the rest,
C = (W - 2.16 - 4 x 33.25 - 13.298 - 5.130 - 5.144) / 2 = 32.738 um,
24.738 um between the keep-outs. The rows keep their place midway
between the bands (22.68 um south, 21.21 um north), and the gap row
between the macro rows is cut across the center column, where its rail
would have no supply stack within reach.

19.3 Channels and bands
-----------------------

The following table gives the density of each region in the compact
build's placement and after routing (filler and decap cells left out),
against the low-power build's placement.

=================  ==========  ==========  ===========  ==========  ===========
Region             Width (um)  Free (um²)  Low power    Compact,    Compact,
                                           placed       placed      routed
=================  ==========  ==========  ===========  ==========  ===========
West mesh fence    5.130       462.3       0.41         0.48        0.75
Channel A          32.738      2,323.8     0.55         0.60        0.61
Center column      13.298      106.5       0.40         0.43        0.55
Channel B          32.738      2,323.8     0.54         0.59        0.61
East mesh fence    5.144       462.3       0.40         0.47        0.62
South band         22.680      4,999.7     0.18         0.26        0.29
North band         21.210      4,650.7     0.16         0.23        0.25
=================  ==========  ==========  ===========  ==========  ===========

A channel's own cells fill about 0.61 of its rows, so the placement of
this build caps the local density at 0.65 instead of 0.60
(``flow/place_compact.tcl``) and keeps each bank's datapath in its channel.
The west fence fills to 0.75 after routing with the tree's leaf buffers
and the hold cells of the mesh inputs, which the tree stage places in it.
The bands stay under 0.3. The routed column is run 69's.

An outline of 30,107 um² (15 % smaller, 219.456 by 137.160 um) with the
same fences and center column would leave channels of 30.36 um, 22.36 um
between the keep-outs and 2,104 um² of rows, where the same cells would
sit at 0.66 placed and 0.70 routed, above the placement cap of 0.65. Its
channels would still pass the floorplan check's 30 um, so the bound of
31,500 um² is set by the channels' density, not by their width.

19.4 Routing across the channels
--------------------------------

Section 8.2 puts about 520 wires a channel across the cut between the
macro rows, the banks' write buses and the read words to pooling level 1.
At global route, 901 nets cross a line between the rows in channel A and
863 in channel B on M3, M5 or M7 (985 and 949 in the low-power build), as
``scripts/floorplan_figures.py --guides`` counts them from the guides. Of
those in channel A, 132 feed macro inputs, 108 carry read words on from
the read registers, 38 belong to pooling, 196 join repair buffers, 36
port buffers, 14 the clock and scan, and 375 join unnamed gates of the
banks' logic, so the plan's figure counts only the first kinds. The
following table gives the vertical tracks used, as the count of nets
whose guides on each layer cross a line across the channel over the
number of tracks in the channel's width.

=====================  ==========  ===============  ===============
Line, channel A        Layer       Low power        Compact
=====================  ==========  ===============  ===============
Between the rows       M3          904 / 1,012      758 / 909
                       M5          404 / 759        384 / 682
                       M7          290 / 569        252 / 511
Middle of south row    M5          435 / 759        362 / 682
                       M7          328 / 569        256 / 511
Middle of north row    M5          369 / 759        342 / 682
                       M7          265 / 569        241 / 511
=====================  ==========  ===============  ===============

Between the rows the compact channel uses 83 % of its M3 tracks, 56 % of
its M5 tracks and 49 % of its M7 tracks, against 89 %, 53 % and 51 % in
the low-power build, and channel B is within 2 points of channel A. Over
the whole die the global route uses the following share of each layer's
resource, with no overflow in either build.

=====  ==========  ==========
Layer  Low power   Compact
=====  ==========  ==========
M2     13.9 %      16.6 %
M3     18.4 %      21.1 %
M4     25.9 %      30.2 %
M5     12.9 %      15.2 %
M6     29.9 %      31.4 %
M7     14.5 %      17.1 %
All    18.8 %      21.4 %
=====  ==========  ==========

The fullest routing cells of both builds lie where the east fence meets
the south band, at 116 and 117 % of what detailed routing can fill, with
2.6 and 3.3 % of the die above 100 %. The
macros obstruct M1 to M4 only, so wires that reach pooling level 1 or a
band may run on M5 to M7 over the macros, and the global route of the
chosen floorplan has no overflow on any layer.

19.5 Supply grid
----------------

The grid is the regular grid of section 9.1 on the compact outline
(``flow/grid_plan_compact.tcl``): M9 straps of 1.2 um at a pitch of
5.04 um a net, VDD and VSS alternating, 44 of each net instead of 47, the
first VDD strap at x = 2.484 um; two VDD and VSS pairs of M8 straps at a
pitch of 10.8 um in each band and none over the macros; one cut a layer
in every stack. The first strap is placed so that each mesh fence has a
strap of each net wholly inside it: with the regrid build's place
(2.04 um), the east fence's VDD strap stood over the bank macro's edge,
and the grid generator added a stray M9 piece to reach the rails between
the macro rows there. The fences are 5.13 um wide so that these straps,
with their stacks, stand at least 0.6 um (one routing cell of global
route) inside the fence. In the first floorplan, with fences of
4.536 um, the routing cell at the east fence's edge held both the bank
macro's obstruction and the stack column of the VDD strap, and global
route left 151 cells overflowing there, all at x = 218.3 um.

Fewer straps carry the same power, so the drop was expected a little
above the low-power build's 1.14 % on VDD and 0.88 % on VSS. Sign-off
measured 1.19 % on VDD (8.36 mV at the east fence) and 1.51 % on VSS
(10.6 mV at the west edge of the south band) in run 69, under the limit
of 3 %. The grid check (``make check-grid-compact``) judges the drawn
grid against the plan.

19.6 Pins
---------

Every port keeps its edge and layer, and the pins along each edge keep
the order of the released builds, which the pin comparison of the
hand-off holds against the regrid build's abstract (``compare_pins.py
--order``). The pin script (``flow/pins_compact.tcl``) places them as the
released one does, from the outline and the macro columns, at the
following pitches.

=====  ======  ===================================  ===========================
Edge   Pins    Stretch                              Step, layers
=====  ======  ===================================  ===========================
west   545     mesh inputs over the macro rows      0.173 um, M4 and M6
               (94.08 um), ``mesh_clk`` at the
               middle
east   544     mesh outputs over the macro rows     0.173 um, M4 and M6
south  284     pillar data over each channel,       0.256 um over the channels,
               controls over the center column      0.475 um over the center,
                                                    M5 and M7
north  399     egress data over each channel,       0.256 um, 0.302 um,
               controls, index stream, clocks and   0.443 um, M5 and M7 (scan
               test over the center column, APB     pins M5, APB scan pair M7)
               from 2 um to 2 um short of
               channel A
=====  ======  ===================================  ===========================

The released script placed the scan pins of core chains 0 to 5 at fixed
fractions of the core's width. On the narrower edge four of them would
move past APB and egress pins, so the compact script takes their places
in the frozen outline and carries them over stretch by stretch (APB,
channel A, center, channel B) to this edge.

19.7 Clock tree and scan enable
-------------------------------

The tree is built as in the low-power build. The following table gives
its figures in the routed layout of run 69, from sign-off's clocks check
and a timing session on the flow's extraction, against the low-power
build's.

=====================================  ================  ================
Figure                                 Low power         Compact
=====================================  ================  ================
Mean ``core_clk`` arrival, SS and FF   247.4, 146.2 ps   224.0, 132.1 ps
SRAM clock lead at SS                  49.6 to 58.1 ps   44.9 to 53.5 ps
SRAM clock lead at FF                  29.5 to 37.3 ps   25.5 to 33.7 ps
Port register skew, core and mesh      11.2, 22.5 ps     12.5, 9.5 ps
Clock slew at TT                       29.0 ps           30.7 ps
Worst macro input hold at FF           not taken         +12.2 ps
=====================================  ================  ================

The shorter tree takes about 4 ps from the lead, which stays within
section 6.2: no SRAM input has a hold cell, and the worst macro input
keeps +12.2 ps of hold at FF. The merge loop's write port, from the s3
buffer select to ``wd_in``, keeps +181.1 ps of setup at SS, and the
build's worst path is the index stream's ``m_idx_tready`` input
(+155.7 ps).

With the list macros and their keep-out filling the center column, the
repair that buffers ``scan_en`` strung its loads on chains up to 31
cells deep, and in the first layout of this floorplan the worst
``scan_en`` setup at SS in the capture mode was 2,405.7 ps, 536 ps less
than the low-power build's. That would have asked a top to settle
``scan_en`` about 2.3 ns before the capture edge, over the 1.9 ns that
section 17.4 gives. Before the delay cells, the latest SE pin was reached
1,698 ps after the pin. The tree stage of this build therefore times the
pin alone to every SE pin against a bound of 1,100 ps
(``SCAN_ENABLE_BUDGET`` in ``flow/cts_recovery.tcl``). Meanwhile the
pin's hold is cut and every cell and net but the tree's own is held, so
that only the tree is sized and restructured, and the stage stops if
the bound is missed. In run 69 the repair brought the latest SE pin to
105.9 ps inside the bound. Its last wires into the east fence then
came out over the slew limit on extracted wires, which the finishing
stage's repair had not judged, since the scan enable is held constant
there. The finishing stage of this build therefore runs its design pass
once more with ``scan_en`` released and its paths cut
(``ECO_SCAN_ENABLE_SLEW`` in ``flow/eco.tcl``). The hand-off gives a
settle time of 1,651 ps and a hold-after of 26.3 ps (section 17.4).

19.8 Hold cells
---------------

The following table gives the hold cells of the routed builds by cause
(``scripts/check_hold.py --count-port-delay``, run 69). The limit is
2,000 cells and under 5 % of the standard cells.

=================================  ================  ================
Cause                              Low power         Compact
=================================  ================  ================
Input ports, ``s_pil_*``           1,147             437
Input ports, ``mesh_in_*``         729               668
Input ports, other                 3                 12
Scan hops                          0                 3
Between registers                  2                 364
Port delay cells                   41                35
Total, share of standard cells     1,922, 4.95 %     1,519, 4.02 %
=================================  ================  ================

The input ports need fewer cells, because the tree reaches the port
registers about 23 ps earlier at SS and the pins are closer to them. The
cells between registers sit mostly ahead of bank 1's s3 registers and
the banks' s1 registers. The tree gives gated branches their own leaves,
and in this layout bank 1's s3 registers are clocked 22.5 ps after its
s2 registers at FF through a deeper branch, while the path between them
is one inverter.

19.9 Results
------------

The compact build was signed off in run 69 with ``--record`` and again
with the release bars in run 72 on a clean checkout, which is release
1.8. The following table compares it with the low-power build.

==================================  ================  ================
Figure                              Low power         Compact
==================================  ================  ================
Die, core (um²)                     35,420, 34,589    31,418, 30,636
Utilization, routed                 55.9 %            62.9 %
Channel width, between keep-outs    36.464, 28.464    32.738, 24.738
                                    um                um
Channel density, placed and routed  0.55, 0.56        0.60, 0.61
Global route overflow, resource     0, 18.8 %         0, 21.4 %
Setup at SS, functional mode        +93.3 ps          +155.7 ps
Hold at FF and SS, all modes        +5.4, +13.2 ps    +5.5, +21.1 ps
Capture setup at SS, FF             +2,972, +3,707    +3,121, +3,741
                                    ps                ps
Hold and port delay cells           1,922 (4.95 %)    1,519 (4.02 %)
SLVT share                          0.52 %            1.42 %
Power on the workload, TT           63.72 mW          63.30 mW
Static drop, VDD and VSS            1.14 %, 0.88 %    1.19 %, 1.51 %
Wire length                         670,220 um        647,875 um
==================================  ================  ================


20. Release 1.9 layouts
=======================

Every build was laid out again in release 1.9 from the RTL with the
crossing held across resets (section 4.6), with synthesis barring
AOI221x1 (section 11), the recovery build's clock nets on M4 to M7 and
its enable tree's slews repaired on extracted wires (section 13.6), and a
BUFx4 driving the enable tree of the frozen build and the speed grade
(section 17.4). Run 78 laid out and signed off all nine on a clean
checkout. The tile-number build failed setup there by 47.6 ps on
``m_idx_tready``, which its spare mapping had put at the head of the
counter's carry chain; mapped with that input 250 ps late instead of
120 ps (section 16.4), it passed in run 81. The tables of sections 10 to 19 give the runs that they name,
on the layouts before this release. The builds as they are handed over
have the figures of the following table, from the sign-off runs and the
project's checks of run 78 (run 81 for the tile-number build) and the
hand-off of run 79 (run 81). Hold is the worst
of the three modes, hold cells the project's count with their share of
standard cells, power the workload at TT in mW, and the ``scan_en``
window the settle time before the capture edge and the hold time after
it in ps, the larger of SS and FF (integration notes, section 8.1).

===========  ========  ========  ===========  ==========  ===============  ======  =============  ==========  ==========================
Build        Sign-off  Setup SS  Hold FF, SS  Capture SS  Hold cells       SLVT    Drop VDD, VSS  Power (mW)  scan_en settle, hold after
===========  ========  ========  ===========  ==========  ===============  ======  =============  ==========  ==========================
frozen       PASS      +160.1    +5.2, +16.9  +2,828      6,822 (15.52 %)  0.68 %  1.46, 1.11 %   83.1        1,939, 39.6
ECO          PASS      +157.0    +5.1, +18.1  +2,806      6,824 (15.53 %)  0.68 %  1.52, 1.16 %   83.6        1,957, 34.1
recovery     PASS      +114.6    +4.9, +20.6  +3,144      1,555 (4.01 %)   0.57 %  1.69, 1.45 %   82.3        1,616, 34.1
regrid       PASS      +140.3    +4.6, +19.9  +2,690      1,383 (3.56 %)   0.58 %  0.89, 0.89 %   83.4        2,074, 4.6
speed grade  PASS      +62.7     +4.5, +8.1   +2,654      1,489 (4.10 %)   2.36 %  0.91, 1.02 %   89.1        2,108, 43.9
spare        PASS      +67.6     +4.5, +12.1  +2,615      1,472 (4.05 %)   2.39 %  0.95, 1.00 %   89.2        2,147, 44.7
tile number  PASS      +57.7     +4.5, +12.1  +2,615      1,473 (4.06 %)   2.39 %  0.95, 1.00 %   89.2        2,148, 44.6
low power    PASS      +138.0    +3.7, +20.6  +3,030      1,707 (4.48 %)   0.50 %  0.86, 0.89 %   62.2        1,740, 5.8
compact      PASS      +112.2    +4.6, +18.3  +3,414      1,403 (3.80 %)   0.38 %  1.10, 1.10 %   62.2        1,349, 18.9
===========  ========  ========  ===========  ==========  ===============  ======  =============  ==========  ==========================

Every build met its targets. The recovery build's hold cells fell from
2,241 in its first layout of this RTL to 1,555 once its clock nets were
kept on M4 to M7. The ``scan_en`` trees of the builds without a bound
came out deeper than in release 1.8, so a top must settle ``scan_en``
2.2 ns before the capture edge and hold it 45 ps after it, against 1.9 ns
and 31 ps before.
