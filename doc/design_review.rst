.. ==========================================================================
.. design_review.rst : review findings on the plan and their tests
.. ==========================================================================

==============================
Euskirchen-PSD design review
==============================

1. Findings
===========

Before design work began, the plan was reviewed by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only faults
that they could show with a failing case. The plan was then fixed, and no
requirement was eased. Findings R1 to R13 come from that review. R14 comes from
a second review of the plan. Bench runs are named by their
``+test=NAME`` in the top-level testbench. The findings are listed in the
following table.

====  ========  ========================================  ====================================  ==============================
ID    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ==============================
R1    high      The list macros are single-port and each  Both list macros form one circular    workload, phase 1 (N <= 0
                needs 256 writes and 256 reads every 512  store of 512 entries (even and odd)   without collision credit), and
                cycles. Back-to-back full tiles lost 1    with an end mark and a one-entry      tiles (alternating 256- and
                to 4 cycles a tile, and alternating 256-  write register. The ingress waits     64-pillar tiles)
                and 64-pillar tiles waited about 192      only while 512 entries are held. The
                cycles. The throughput figure hid this    workload has a collision-free phase,
                because it credited every collision with  and the figure is the worse phase.
                a cycle.
R2    high      With one read register per bank, pooling  Each macro has its own address,       pool_overlap
                buffer 0 word 5 and a collision read of   control and read register.
                buffer 1 word 10 in the same bank at the
                same edge both land in that register, so
                a merge or a pooled beat is wrong.
                Pooling overlaps the start of nearly
                every tile.
R3    medium    Occupancy was cleared when pooling read   The four occupancy bits of a word     backpressure (occupied cells
                word 63, before the pipeline used the     are read with its address and         in words 61 to 63)
                masks. Beat 63 could leave with mask 0    carried beside the data. The buffer
                and zero data, and under backpressure     is released when the pooling
                tile k+2 could set bits of a buffer       pipeline has taken its last word.
                still being pooled.
R4    medium    A tready registered at the port tells     m_bev_tready and m_idx_tready drive   backpressure (random),
                the output stage of a taken beat a cycle  their output register enable through  workload (index stream at one
                late, so it drops or repeats a beat or    one gate, within the 490 ps that the  beat a cycle)
                runs at half rate. A half-rate index      45% budget leaves.
                stream halves tile throughput.
R5    medium    At 16 lanes a second collision in a bank  Only 16 and 32 are legal. At 16 a     psd_bank unit testbench at 16
                needs the lanes while the first still     collision reserves the lanes for t+2  lanes (back-to-back
                uses them, so a cell takes the max with   and a second collision waits. 32 is   collisions)
                the wrong word. At 24 lanes the figure    built, and 16 is documented as
                credits 1.33 cycles for a two-pass        outside the three-cycle rule.
                merge. At 16 lanes a collision holds its
                bank four cycles.
R6    medium    Mesh stages reset through a synchronizer  The two mesh stages have no reset,    mesh (a beat every cycle
                lose the valid beat that a west           and there is no mesh reset port.      across core and APB resets,
                neighbour launches when it leaves reset                                         latency exactly two)
                one edge earlier, on a bus without
                ready.
R7    medium    The synchronizer's two edges and a        s_pil_tready, m_bev_tvalid,           reset_core, reset_apb,
                registered handshake output let a port    m_idx_tvalid and apb_pready are       reset_both, reset_random
                complete a transfer at the edge at which  ANDed with the synchronized reset.
                the logic behind it entered reset.        The assertion latency is specified.
R8    low       Stitching by location can end a chain on  No chain ends on a first stage, and   sign-off crossing check,
                a synchronizer's first stage near the     every first stage is followed in its  floorplan check (chains)
                north scan pins, which fails the          chain by its own second stage.
                crossing check after layout.
R9    high      With a bank's two buffers stacked in one  Each row holds a bank's buf0 and      global-route run record
                column, its datapath needs pins of both   buf1 face to face across its channel  (overflow, congestion map)
                macros 46.8 um apart, and a cut across a  (banks 0 and 2 in A, 1 and 3 in B),
                channel carries 1,536 wires against       and pooling level 1 pairs those
                about 550 usable vertical tracks.         banks. The cut between rows carries
                                                          about 520 wires.
R10   medium    The count of cells banned by the kit      Every routed run reports the banned   banned-cell count of every
                update was taken at first synthesis,      count and keeps it under 3% of        routed run, runs table
                where it is near zero. Vt swaps later     standard cells. The frozen build
                add drive-1 SLVT cells, 5 to 8% of cells  closes setup at SS with about 35 ps
                at 10 to 16% SLVT, which leaves too       of margin.
                little of the 10% change limit.
R11   medium    At 32 lanes, the top of the range,        MERGE_LANES stays at 32, the first    first synthesis run record
                sizing can only move away from 50,000     synthesis count is recorded, and the
                instances, and the logic estimate was     specification states the planned
                low because ASAP7 has no small 2:1 mux.   size.
                The recount is about 37,500 placed
                instances.
R12   low       The floorplan widths added to 230 um,     Widths are taken from the LEF, the    floorplan script, floorplan
                not the 240 um used, with 33 um for a     channels take the slack, and the      check
                33.25 um macro. The core_clk load         load is corrected.
                counted mesh and APB flops.
R13   low       The macro clock lead of about 50 ps at    The lead is set so that each macro    hold report at FF after clock
                SS shrinks to about 26 ps at FF, which    input needs at most one delay cell    tree synthesis
                leaves a few ps of hold where a register  at FF.
                drives a macro pin directly.
R14   high      A tile of pillars closed by a void TLAST  A TLAST beat that is not itself       tiles (void TLAST case)
                beat (P0, P1, P2, void TLAST) has no      listed writes one {end, void} entry,
                listed pillar to carry the end mark, so   sent as one void beat with
                the index stream does not end the tile    m_idx_tlast set.
                and the next tile's list runs into it.
====  ========  ========================================  ====================================  ==============================

2. Checked without finding
==========================

The reviewers also checked the following and found them sound: the merge
schedule at 32 lanes with forwarding at distances 1 to 3, back-to-back
collisions in two banks, the bank and word mapping, the macro figures against
the LEF and Liberty of the kit, port budgets against register placement, the
mesh middle segment (about 300 ps of 970 ps), the macro IR drop, the die size
at 51% and 1.6:1, synchronous resets, clock gates with a test enable, and
freedom from deadlock under full backpressure.

3. Findings on the frozen build
===============================

The signed-off frozen build was reviewed before the kit-update ECO, which
starts from its routed database. The findings are listed in the following
table.

====  ========  ========================================  ====================================  ==============================
ID    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ==============================
R15   medium    The limits did not fix the outline, so a  The limits hold die_area_um2 at       sign-off goals; floorplan
                rebuild with another die would still      35420.0 to 35420.1 um2, and the       check and its bad case
                sign off.                                 floorplan check holds the die to
                                                          238.086 x 148.770 um.
R16   low       The power figure was given as 61.1 mW     The specification and the README      run 07 power report
                "of SRAM figures", while those figures    split the figure into the macros'
                add to 31 mW.                             view power (30.1 mW) and the added
                                                          figures (31.0 mW).
R17   medium    The ECO's change count means nothing if   Two clean builds at 8 threads were    run 08
                the rebuilt start database differs from   compared file by file and are equal.
                the signed-off one.
R18   low       Hold at FF is met by 4.0 ps with 7,082    The specification states the causes   hand-off step, port hold
                hold buffers, and a top was not told      and the hold margin at the ports      figures
                what margin its ports keep.               (6.0 ps inputs, 22.3 ps outputs).
R19   low       One control mutant (bit 19 of the         The counters run carries the          counters; mutants 20 of 20 in
                collision counter held low) survived,     collision count past 2^19 and reads   control logic
                because no run reached 2^19 collisions.   it exactly, with the carry at bit
                                                          16.
R20   low       The README did not say that flat timing   The README states that psd_top is     none needed
                across a hierarchy has nothing to judge.  the only level.
====  ========  ========================================  ====================================  ==============================
