.. ==========================================================================
.. interface.rst : ports, formats and registers of psd_top
.. ==========================================================================

==============================
Euskirchen-PSD interface
==============================

Euskirchen-PSD (``psd_top``) takes lidar pillars grouped by 16x16 BEV tile
on one AXI4-Stream, merges pillars that share a cell, and sends every closed
tile out as an 8x8 grid of masked 2x2 maxima on a second stream and as a list
of its pillars on a third. It also carries the NPU mesh bus from west to east
through two register stages, and holds a small APB3 register file. This
document gives what is seen at the ports and registers. The design behind
them is described in the Euskirchen-PSD specification.

The parameter ``MERGE_LANES`` is 32 in the built design and may be set to 16.
It changes only the collision cost and the CONFIG register, never the data
seen at the ports.


1. Ports
========

The ports are listed below. The budget is the share of the port's clock
period that the environment takes (input or output delay), counted from the
mean clock arrival at the block's registers, with a minimum delay of 0.

================  =====  ===  ========  =====  ======  ==================================================
Port              Width  Dir  Clock     Edge   Budget  Meaning
================  =====  ===  ========  =====  ======  ==================================================
core_clk          1      in             north          core clock
core_rst_n        1      in   async     north          core domain reset, active low
apb_pclk          1      in             north          APB clock
apb_presetn       1      in   async     north          APB domain reset, active low
mesh_clk          1      in             west           mesh clock
s_pil_tvalid      1      in   core_clk  south  40%     ingress beat valid
s_pil_tready      1      out  core_clk  south  40%     ingress beat accepted
s_pil_tdata       256    in   core_clk  south  40%     32 signed INT8 features (section 3.1)
s_pil_tuser       25     in   core_clk  south  40%     {void, pillar_id[15:0], cell[7:0]}
s_pil_tlast       1      in   core_clk  south  40%     last beat of a tile
m_bev_tvalid      1      out  core_clk  north  45%     BEV beat valid
m_bev_tready      1      in   core_clk  north  45%     BEV beat taken
m_bev_tdata       256    out  core_clk  north  45%     32 signed INT8 window maxima (section 3.2)
m_bev_tuser       1      out  core_clk  north  45%     window occupied
m_bev_tlast       1      out  core_clk  north  45%     beat 63 of a tile
m_idx_tvalid      1      out  core_clk  north  45%     index beat valid
m_idx_tready      1      in   core_clk  north  45%     index beat taken
m_idx_tdata       32     out  core_clk  north  45%     {8'b0, cell[7:0], pillar_id[15:0]} (section 3.3),
                                                        top byte the tile number in one build (3.4)
m_idx_tuser       1      out  core_clk  north  45%     void entry
m_idx_tlast       1      out  core_clk  north  45%     entry that ends a tile
mesh_in_data      512    in   mesh_clk  west   55%     mesh data from the west neighbour
mesh_in_ctrl      32     in   mesh_clk  west   55%     mesh control from the west neighbour
mesh_out_data     512    out  mesh_clk  east   55%     mesh data to the east neighbour
mesh_out_ctrl     32     out  mesh_clk  east   55%     mesh control to the east neighbour
apb_psel          1      in   apb_pclk  north  50%     APB select
apb_penable       1      in   apb_pclk  north  50%     APB access phase
apb_pwrite        1      in   apb_pclk  north  50%     APB write
apb_paddr         12     in   apb_pclk  north  50%     byte address, bits [1:0] ignored
apb_pwdata        32     in   apb_pclk  north  50%     write data
apb_prdata        32     out  apb_pclk  north  50%     read data
apb_pready        1      out  apb_pclk  north  50%     access complete
apb_pslverr       1      out  apb_pclk  north  50%     access error, valid with apb_pready
scan_en           1      in   all       north  50%     scan enable, also the clock gates' test enable (section 7)
test_mode         1      in   static    north          test mode, bypasses the reset synchronizers
scan_in           8      in   chain     north  shift   scan chain inputs (section 7)
scan_out          8      out  chain     north  shift   scan chain outputs (section 7)
================  =====  ===  ========  =====  ======  ==================================================

Every core and mesh input is registered at the port, and every core and mesh
output is driven by a register. The exceptions are ``m_bev_tready`` and
``m_idx_tready``, which drive the enable of their stream's output register
through one gate, and the four handshake outputs ``s_pil_tready``,
``m_bev_tvalid``, ``m_idx_tvalid`` and ``apb_pready``, which pass an AND gate
with their domain's synchronized reset (section 6).

The three clocks are mutually asynchronous. Their periods are given in the
following table.

==========  =========================  ==========================
Clock       Functional mode            Scan shift and capture
==========  =========================  ==========================
core_clk    943 ps (1.06 GHz) to 4 ns  10 ns
mesh_clk    1000 ps                    10 ns
apb_pclk    10 ns                      10 ns
==========  =========================  ==========================

``core_clk`` may run slower than 943 ps, but not slower than 4 ns. The
access bound of section 5.1 and the reset length of section 6.1 hold only
up to that period.

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In shift mode
both are 1 and the tester drives every clock. In capture mode ``test_mode``
is 1 and ``scan_en`` switches, with the timing of section 7.


2. Stream rules
===============

The three streams follow the AXI4-Stream handshake. A beat is transferred at
a rising edge of ``core_clk`` at which ``tvalid`` and ``tready`` are both
high. The block holds ``tvalid`` and the payload of its two master streams
stable until the beat is taken, and it never waits for ``tready`` before
raising ``tvalid``. ``s_pil_tready`` does not depend on ``s_pil_tvalid`` of
the same cycle.

A tile is every ingress beat up to and including the beat with
``s_pil_tlast``. The next beat starts a new tile. A beat with the void bit
set carries no pillar. Its data, pillar ID and cell are ignored, and only its
``s_pil_tlast`` has an effect. A void beat without ``s_pil_tlast`` therefore
changes nothing. A tile holds at most 256 listed pillars (section 3.3) and any
number of merged ones.

Tiles leave in the order in which they arrived, on both master streams. The
BEV stream and the index stream are independent of each other, so the order
of beats between the two streams is free. A held master stream stops the
other only through the ingress waits listed below. With ``m_bev_tready``
held low, the index stream sends the entries of the two tiles in the
buffers and then stops. With ``m_idx_tready`` held low, the BEV stream sends
every tile before the one whose entry finds the index store full, and then
stops. Index entries of a tile can leave before the tile has closed.

The ingress accepts one beat per core cycle while it has room. It holds
``s_pil_tready`` low in three cases only:

* when a pillar reaches a bank whose port is reserved for a merge write (one
  cycle per collision at 32 lanes, up to two at 16, as given in the
  Euskirchen-PSD specification, section 4),
* at the first beat of a tile, until the buffer of the tile two before it is
  released, which is when pooling has read that tile's last word, a few
  beats before its beat 63 leaves,
* at a beat that needs an index entry (section 3.3) while the index store
  holds 512 entries, so never while fewer than 512 entries are waiting to be
  sent.

The ingress holds up to two beats, so ``s_pil_tready`` falls one cycle after
the beat at its head has to wait.

Latency from ``s_pil_tlast`` to the first BEV beat or to the last index beat
is not fixed. It depends on backpressure and on the tile before.


3. Data formats
===============

3.1 Pillar ingress
------------------

The ingress beat is laid out as in the following table.

==================  ===========  =====================================================
Field               Bits         Content
==================  ===========  =====================================================
feature k           tdata        signed INT8 feature k in s_pil_tdata[8k+7:8k], k = 0..31
cell                tuser[7:0]   {row[3:0], col[3:0]} of the cell in the 16x16 tile
pillar_id           tuser[23:8]  pillar ID, passed to the index stream
void                tuser[24]    1 when the beat carries no pillar
==================  ===========  =====================================================

The bank of a cell is {row[0], col[0]} and its word in the bank is
{row[3:1], col[3:1]}. The four cells of every 2x2 pooling window are
therefore the same word in the four banks.

3.2 BEV egress
--------------

Every tile gives exactly 64 beats, in raster order of the 8x8 output grid.
Beat n (0 to 63) covers the window at output row n[5:3] and output column
n[2:0], which holds the input cells with row {n[5:3], r} and col {n[2:0], c}
for r and c in 0 and 1. Its fields are given in the following table.

==================  ===========  =====================================================
Field               Bits         Content
==================  ===========  =====================================================
maximum k           tdata        signed maximum of feature k over the occupied cells of
                                 the window, in m_bev_tdata[8k+7:8k], k = 0..31
occupied            tuser[0]     1 when any of the four cells holds a pillar
last                tlast        1 on beat 63 only
==================  ===========  =====================================================

A cell that received several pillars in the tile holds the feature-wise
signed maximum of all of them. When no cell of the window is occupied,
``m_bev_tdata`` is 0 and ``m_bev_tuser`` is 0. An empty tile gives 64 such
beats. Void beats never occupy a cell.

3.3 Index stream
----------------

The index stream sends one beat for every listed pillar, in arrival order.
The first 256 pillars of a tile are listed. A pillar past the 256th is merged
into the BEV result but not listed, and it sets the overflow status bit
(section 5). Each beat is one of the two kinds in the following table.

================  ==================================  ===========  ===========
Kind              m_idx_tdata                         m_idx_tuser  m_idx_tlast
================  ==================================  ===========  ===========
pillar entry      {8'b0, cell[7:0], pillar_id[15:0]}  0            1 when the pillar's beat had s_pil_tlast
void entry        0                                   1            1
================  ==================================  ===========  ===========

A beat with ``s_pil_tlast`` that is not itself listed writes one void entry.
This is a void beat with ``s_pil_tlast``, or a pillar past the 256th with
``s_pil_tlast``. Void means "no pillar in this beat", never "empty tile".
Every tile therefore ends with exactly one beat with ``m_idx_tlast`` set. The
following table gives the index beats of typical tiles.

=============================================  ==========================================
Ingress beats of one tile                      Index beats
=============================================  ==========================================
P0, P1, P2 (TLAST)                             P0, P1, P2 (tlast on P2)
P0, P1, P2, void (TLAST)                       P0, P1, P2 (tlast 0), one void entry
void (TLAST) only, an empty tile               one void entry
P0, void, P1 (TLAST)                           P0, P1 (tlast on P1)
P0 to P255 (TLAST on P255)                     256 pillar entries (tlast on P255)
P0 to P255, void (TLAST)                       256 pillar entries (tlast 0), one void entry
P0 to P299 (TLAST on P299)                     256 pillar entries (tlast 0), one void entry
=============================================  ==========================================

Pillars that collide on a cell are each listed, in arrival order, as long as
they are among the first 256 of the tile.

3.4 Tile number of the tile-number build
----------------------------------------

In the tile-number build (Euskirchen-PSD specification, section 16),
``m_idx_tdata[31:24]`` carries the tile number of the entry in place of 0,
on pillar and void entries alike. Every other build keeps the byte at 0. The
tile number lets the receiver tell which tile an index list belongs to after
a lost beat or a reset. Its behaviour is given in the following table.

==============================================  ==========================================
Event                                           Tile number
==============================================  ==========================================
first tile sent after the core domain leaves    0 on every entry of the tile
reset
each later tile                                 one more than the tile before, modulo 256,
                                                so tile 256 is numbered 0 again
transfer of an entry with ``m_idx_tlast``       advances by one after that transfer, so the
                                                next entry carries the new number
``m_idx_tvalid`` high, ``m_idx_tready`` low     stable, as the rest of the payload
``core_rst_n``, also in mid-tile                set to 0, so the first entry sent after
                                                the reset is numbered 0
``apb_presetn`` alone                           not changed
==============================================  ==========================================

The number counts tiles as they leave on the index stream, and a tile
dropped by a core reset is not counted. The other bits of every port and
register, the throughput and the reset behaviour are the same as in the other
builds.


4. Mesh bus
===========

The mesh bus passes through two register stages on ``mesh_clk`` with no reset
and no dependence on any other port in functional mode. The value on
``mesh_in_data`` and ``mesh_in_ctrl`` at rising edge n of ``mesh_clk`` appears
on ``mesh_out_data`` and ``mesh_out_ctrl`` after edge n+1, exactly two edges
of latency, in every cycle. A reset of the core or APB domain, or both, does
not disturb it. After power-up the outputs are unknown until two edges have
passed with known inputs. In shift mode the two stages form scan chain 6.


5. Registers
============

The registers are reached over APB3. Every register is 32 bits wide at a word
aligned byte address ``apb_paddr[11:0]`` (``apb_paddr[1:0]`` is ignored).
Bits not named in the table read as 0. The register map is given in the
following table.

======  ===============  ======  ======  =============  ============================================
Offset  Name             Access  Domain  Reset value    Content
======  ===============  ======  ======  =============  ============================================
0x000   ID               RO      APB     0x5053_4401    block identifier
0x004   CONFIG           RO      APB     0x0000_0420    [7:0] MERGE_LANES (0x20, or 0x10 at 16 lanes),
                                                        [11:8] number of banks (4)
0x008   SCRATCH          RW      APB     0x0000_0000    [31:0] free for software
0x00C   CORE_STATE       RO      APB                    [0] core_in_reset, 1 while the core domain is
                                                        in reset, as seen through a synchronizer
0x010   STATUS           RW1C    core    0x0000_0000    [0] list_overflow, sticky
0x014   TILE_COUNT       RO      core    0x0000_0000    tiles whose beat 63 has left on the BEV stream
0x018   PILLAR_COUNT     RO      core    0x0000_0000    accepted ingress beats without the void bit
0x01C   COLLISION_COUNT  RO      core    0x0000_0000    accepted pillars that landed on a cell already
                                                        occupied in the same tile
======  ===============  ======  ======  =============  ============================================

The three counters are 32 bits wide and wrap. ``list_overflow`` is set when
a pillar past the 256th of a tile is accepted, and it is cleared by a write
with ``apb_pwdata[0]`` set. Writes to read-only registers are ignored without
an error. Any word above 0x01C (``apb_paddr[11:2]`` above 7) gives
``apb_pslverr`` with read data 0, and a write there is ignored.

5.1 Access timing
-----------------

An access to ID, CONFIG, SCRATCH, CORE_STATE or an unmapped offset completes
without wait states, so ``apb_pready`` is high in the first cycle of the
access phase.

An access to STATUS or one of the counters crosses to the core domain by a
four-phase request and acknowledge handshake. The core takes a snapshot of
the addressed register at a single ``core_clk`` edge (the snapshot edge),
applies a write to STATUS in the same cycle, and holds the snapshot while the
acknowledge crosses back. The access then completes with the snapshot's
value. The snapshot edge lies after the first ``apb_pclk`` edge of the access
phase and before the access completes. While the core is out of reset and
``core_clk`` is no slower than 4 ns, an access takes at most 6 wait states.
Before it raises a new request the APB side waits for the acknowledge of the
previous one to fall, so an access that follows another closely can take
longer than a single one, within the same bound.

A counter includes an event that happened two or more ``core_clk`` edges
before the snapshot edge. The events are given in the following table.

=================  ============================================================
Register           Event
=================  ============================================================
TILE_COUNT         transfer of beat 63 on the BEV stream
PILLAR_COUNT       transfer of a beat without the void bit on the pillar ingress
COLLISION_COUNT    issue of a pillar to a cell already occupied in its tile
list_overflow      transfer of a pillar past the 256th of its tile
=================  ============================================================

A pillar is issued at least one ``core_clk`` edge after its transfer at the
port, and later while the ingress waits (section 2), so COLLISION_COUNT can
lag the port. Once the ingress has been empty for two cycles, every count
equals the transfers seen at the ports.

While the core domain is in reset, as shown by ``core_in_reset``, an access to
STATUS or a counter completes without wait states with ``apb_pslverr`` set and
read data 0, and a write has no effect. An access that is waiting when
``core_in_reset`` rises is ended in the same way.


6. Resets
=========

``core_rst_n`` and ``apb_presetn`` may be asserted and released at any time,
asynchronously to every clock. Each passes its own two-flop synchronizer,
whose output resets the control logic of its domain synchronously. In the
sections below, edge 1 is the first rising edge of the domain's clock at
which the port reset is sampled at its new level.

6.1 Assertion and release
-------------------------

At edge 2 after a reset port falls, the synchronized reset asserts. The
domain's handshake outputs (``s_pil_tready``, ``m_bev_tvalid`` and
``m_idx_tvalid`` for the core, ``apb_pready`` for APB) are low after edge 2.
A transfer can therefore complete at edge 2 or earlier, and none completes at
edge 3 or later while the reset is held. The logic behind the ports enters
reset at edge 3.

At edge 2 after a reset port rises, the synchronized reset deasserts. The
handshake outputs can rise after edge 2, so the first transfer can complete
at edge 3. A transfer or access may be presented in the first cycle after
the port rises. It waits with ``tready`` or ``apb_pready`` low until the
domain is out of reset, then completes normally. Because the APB responses
are registered, an APB access whose setup phase is sampled while the APB
domain is still in reset is taken up at edge 3 after the port rises,
whatever its setup edge. An access without wait states (section 5.1) then
completes at edge 4, so one set up at edge 1 has two wait states.

Each reset must be held low for at least 40 ns, four ``apb_pclk`` periods.
This is derived in the Euskirchen-PSD specification, section 3.4. Each
domain's clock must run while its reset is held, and ``core_clk`` must run
during every access to STATUS or a counter. In test mode the synchronizers
are bypassed and the resets act directly.

6.2 Effect of each reset
------------------------

A reset of one domain leaves the other domain and the mesh bus running. The
effect of each reset at the ports is given in the following table.

==============  ===============================================================
Reset           Effect at the ports
==============  ===============================================================
core_rst_n      Both tile buffers are freed, the index store is emptied and the
                streams stop, mid-tile if need be. A tile partly received, and
                every tile not completely sent, are dropped. The next ingress
                beat after reset starts a new tile. STATUS and the counters
                read 0. CORE_STATE reads 1 from no later than 40 ns after the
                port falls until no later than 40 ns after it rises, and core
                register accesses end with an error in that time (section 5.1).
                APB registers keep their values.
apb_presetn     SCRATCH reads 0, and an access in progress is dropped. The
                streams, STATUS and the counters are not affected. A write
                to STATUS in progress may or may not clear ``list_overflow``.
both            Both effects. An access to a core register in the first cycle
                after both are released can end with an error until CORE_STATE
                reads 0.
==============  ===============================================================

All control outputs are known after both resets have been held for their
minimum length. The data outputs of the streams are unknown while their
``tvalid`` is low.


7. Scan
=======

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) the block has eight scan
chains, each in one clock domain. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, as listed in the following table.

=======  ==========  ==========================================
Chains   Clock       Content
=======  ==========  ==========================================
0 to 5   core_clk    core flops, including the core synchronizers
6        mesh_clk    the two mesh register stages
7        apb_pclk    APB flops, including the APB synchronizers
=======  ==========  ==========================================

The chains are stitched in layout, so in the RTL ``scan_out`` is tied to 0.
The lengths are the same in every build since release 1.1 but the
tile-number build, as given in the following table. The frozen and ECO builds order each chain by location, and
the recovery build in the order of its clock tree, so the content of a chain
differs between the builds.

=======  ==========  ===========  ==================
Chain    Clock       Flops        Tile-number build
=======  ==========  ===========  ==================
0        core_clk    1,322        1,330
1 to 4   core_clk    1,322        1,322
5        core_clk    1,321        1,321
6        mesh_clk    1,088        1,088
7        apb_pclk    79           79
=======  ==========  ===========  ==================

The tile-number build adds its eight counter flops to chain 0, right after
``u_index.out_valid_q``. Its spare flops that are not in use are in no
chain, as in the spare build.

A stuck-at pattern is loaded in shift mode, captured with one clock pulse,
and unloaded in shift mode. The capture cycle keeps the following rules.

* ``test_mode`` stays 1, and ``core_rst_n`` and ``apb_presetn`` stay 1 from
  the first load edge to the last unload edge.
* ``scan_en`` falls after the last load edge and rises after the capture
  edge. Its input delay is 0 to 50% of the period after the mean clock
  arrival of each of the three domains, so it must settle before the
  capture edge and hold after it by the figures of the integration notes,
  section 8.1.
* Exactly one of ``core_clk``, ``mesh_clk`` and ``apb_pclk`` is pulsed in a
  capture cycle. The crossings between the APB and core domains have no
  hold check, so two domains pulsed together can capture wrong data.
* The registers that take an SRAM macro's read data capture a word that
  the pattern does not set, so their captured value is unknown.

Every other port keeps its shift-mode timing in capture (section 1).


8. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
cell, memory, register or resource.

============================================  ==================================================
Case                                          Outcome
============================================  ==================================================
Pillars on the same cell of one tile, at      The cell holds the feature-wise signed maximum of
distance 1, 2, 3 or more beats                all of them, at every distance. Every pillar after
                                              the first counts as one collision. Only the ingress
                                              timing depends on the distance.
Same cell in two different tiles              Never merged. Every tile starts with all cells
                                              empty.
Pooling of one buffer while pillars merge     No interaction. Each macro has its own address,
into the other buffer of the same bank        control and read register, so tile k's BEV beats
                                              depend only on tile k's pillars.
List write and list read on one list macro    Both happen. A write that meets a read waits one
                                              cycle in a write register. Index beats keep arrival
                                              order, and the ingress waits only while 512 entries
                                              are held.
Access to STATUS or a counter while the core  Completes at once with apb_pslverr = 1 and with
is in reset                                   read data 0. A write has no effect.
list_overflow cleared and set in one core     The bit stays set.
cycle
Counter read while it counts                  The value at the snapshot edge, which lies
                                              between the first apb_pclk edge of the access phase
                                              and its completion (section 5.1).
Pillars followed by a void TLAST beat         One pillar entry per listed pillar (tlast 0), then
                                              one void entry (tlast 1).
STATUS and a counter read by two accesses     Two snapshots, one for each access.
Core reset while a core register access is    The access ends with apb_pslverr = 1, or it
waiting                                       completes normally if its acknowledge came first.
                                              A read then returns the snapshot taken before
                                              the reset.
============================================  ==================================================
