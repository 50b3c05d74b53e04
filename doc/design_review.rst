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

4. Findings on the recovery plan
================================

The clock and scan plan of the recovery build (specification, section 13) was
reviewed before its first run by a reviewer who had no part in it and was
given only the requirements and the plan. The reviewer worked cases through
it and reported 21 findings, R21 to R41. The plan was then fixed, and no
target or constraint was eased. The port lead that several findings concern
was later dropped on the evidence of runs (specification, section 13.3). Runs
are those of the run table in runs/. The findings are listed in the following
table.

====  ========  ========================================  ====================================  ==============================
ID    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ==============================
R21   high      A new layout of every cell has no         The ECO stays the deliverable of the  runs 11 and 13 (ECO), release
                meaningful change count, so calling it    kit update with its change count.     1.1 run
                the kit-update ECO would break the 10%    The recovery build is an additional
                rule.                                     layout whose abstract fits the ECO
                                                          build's.
R22   high      The west mesh stage is half of its        The mesh request was made about       runs 14, 22 and 23; the lead was
                clock, so one lead moves it only half     twice the ingress one. It then split  dropped (run 20 is the build)
                as far from the mean, and mesh_in hold    the clock in two, so that the port
                would keep two buffers a bit.             reference register stood 12 to 16 ps
                                                          off the mean, and the mesh lead was
                                                          dropped.
R23   high      The target's 5% bound binds below 2,000   The plan states that the lower bound  check_hold on every run
                buffers, and the plan's own figures gave  binds and counts delay cells; the
                no way to reach it, nothing acting on     tree stage groups each unit's clock
                internal paths.                           gates (R35).
R24   high      The lead filled the 30 ps window with no  The window is the one that sign-off   runs 14 to 18 and 22 to 24, clock
                room for the led registers' spread, and   reports (5% of the period, 47.2 and   tree stage report; sign-off
                what the lead was measured from was not   50 ps), and the lead was measured as  clocks check of run 21
                defined.                                  each register's distance from its
                                                          clock's mean at SS and FF. The tree
                                                          stage stopped outside the window.
R25   medium    A lead scaled by 1.7 from FF to SS        The leads were measured at both       run 14 (25 to 38 ps at SS, 13 to
                contradicted the SRAM lead's 1.92.        corners rather than scaled.           26 ps at FF for the slots)
R26   medium    The derate arithmetic gave 14 ps for a    The rule is 10% of the unshared       release 1.0 and run 14 hold
                port path but 20 ps between branches,     clock path, with the mean arrival of  paths
                though a port path shares nothing.        143.6 ps at FF and 241.8 ps at SS.
R27   low       The port registers' lateness was given    One figure, about 10 ps at FF, from   release 1.0 hold paths
                as 11 ps and as 10 to 20 ps.              release 1.0's hold paths.
R28   medium    Led slot registers might write the index  The list macros are written from the  runs 14 to 18 (at most one hold
                list macros directly and lose the SRAM    index unit's own write register, two  buffer before an SRAM input)
                lead.                                     register stages after the slots.
R29   medium    Paths launched by led registers were      Their hold cells were counted by      runs 20 and 24 (90 against 301
                said to keep their slack without a        sink. The slots' lead moved about as  internal, 1,045 against 821 on
                figure.                                   many hold cells to the issue stage    inputs), and the lead was dropped
                                                          as it saved on the inputs.
R30   medium    A synchronizer on two leaves could be     The second stage is put directly      scan shift on the final netlist
                placed by either stage's position.        after its first, wherever the first
                                                          falls.
R31   medium    Equal shares could part a synchronizer    Shares differ by at most two flops,   run 14 chain lengths; scan shift
                or leave a remainder undefined.           a cut never parts a pair, and chain
                                                          0 takes the first share.
R32   medium    The tree order puts each clock's          The list runs from the earliest       check_hold (scan hops, ports);
                extreme registers at the chain ends, on   branch to the latest, so each chain   sign-off clocks check
                the scan port paths.                      starts early and ends late, and the
                                                          window holds both ends.
R33   medium    Branches in descending order of their     Sinks are taken in ascending order,   run 14 (5 scan-hop buffers, from
                mean make most branch boundaries          so a hop leaves a branch at its       3,281)
                adverse.                                  latest register and enters the next
                                                          at its earliest.
R34   medium    The tree order left open the branch       The sinks of a net are its registers  scan_tree stage report
                mean, nets driving both registers and     on their own and its buffers and
                buffers, ties and the corner.             gates with the mean FF arrival of
                                                          all registers below, ties by name.
R35   medium    Whether the mean is measured anew or      The mean is measured on this build's  sign-off sdc and clocks checks
                taken from release 1.0 changed the mesh   tree, and the hand-off views are
                result by about 544 buffers.              written from its own layout.
R36   low       The scan ports had no budget, so setup    They keep 50% of the 10 ns shift      sign-off slack, shift mode
                of the longer end wires could not be      period.
                checked.
R37   medium    The delay cell trial had no benefit       Delay cells count as hold buffers;    runs 18 and 19, sign-off of run
                criterion, and their count was open.      they stay only if they lower count    25
                                                          and area with a clean router and
                                                          sign-off.
R38   medium    Banned five-input AOI and OAI cells in    The synthesized netlist holds none    check_cells and check_eco ban
                the reused netlist would stay.            of the 130 banned cells.              count on the final layout
R39   low       The repair margins of the plan and of     The recovery build keeps the frozen   sign-off slack
                the ECO differ.                           build's margins; sign-off needs
                                                          setup met.
R40   low       The lead list left out s_pil_tvalid and   Those inputs were left out by name,   runs 14 to 18 (0 port registers
                did not say whether a led register may    and a register that reaches an        reach an output port)
                drive an output port.                     output port was not led.
R41   low       The 3 ps credit of scan hops did not      The table gives the shared-path       release 1.0 hold paths
                follow from the plan's numbers.           credit and the spare clock-to-output
                                                          time separately.
====  ========  ========================================  ====================================  ==============================

The reviewer also worked these cases and found them sound: hops inside one
leaf, the shift mode with the clock gates forced on, the hop between a
synchronizer's two stages, the mesh chain's hop from one column to the
other, scan_in hold, the setup of mesh_out and of the inputs, the middle
segment of the mesh, the small shift of the core mean, the egress and index
output registers, which are not led, and ingress hold at SS.

5. Findings of the recovery work
================================

The following faults were found while the recovery build was laid out and
signed off, and are listed with their fixes in the following table.

====  ========  ========================================  ====================================  ==============================
ID    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ==============================
R42   high      A lead of the west mesh stage split       No port lead is kept. The input       runs 22 to 24 against run 20
                ``mesh_clk`` into two groups with no      paths take the kit's delay cells
                register near the mean, so the port       instead.
                reference register stood 12 to 16 ps off
                it and ``mesh_in`` or ``mesh_out`` was
                timed too loosely. Run 23 met mesh_in
                hold with 10 cells only for that reason.
R43   medium    The layout tool's hold repair padded      Hold repair keeps to the flow's 5 ps  runs 16 to 18, sign-off of
                1,642 ends that already met the margin,   margin, and the ECO's repair on the   run 25
                with 1,459 cells at global route.         routed database mends the four ends
                                                          that then missed it.
R44   low       The integration notes counted 27 VDD      The cause is stated: the grid         grid drawn again on the
                straps on M9 and gave no cause.           generator drops a strap within 2 um   floorplan database, east to
                                                          of an earlier strap of the other      west and without the midway
                                                          net, and the midway pair of the       pair (integration notes,
                                                          center column stands 1.375 um from    section 5)
                                                          its neighbours. The layout holds 26
                                                          full VDD straps and the generator's
                                                          own strap over the list macros.
R45   low       The integration notes gave the drop as    The table gives the share of          sign-off drop analysis log
                a share of 0.63 V, but the figures were   0.63 V (1.54% and 1.42%) and names
                sign-off's, which divides by 0.70 V.      the sign-off figures as such.
R46   low       The recovery build's VDD drop rose from   Recorded as open; the drop stays      sign-off of run 25
                1.44% to 1.78% at the east edge.          under the 3% limit.
====  ========  ========================================  ====================================  ==============================


6. Review of the trial plan
===========================

The plan of the trial in a top (integration notes, section 12) was given,
with the requirements, to a reviewer who had no part in it. The reviewer
worked cases through it in the layout tool on the recovery build's views
and reported the following faults, which are listed with their fixes.
Run 28 is the release run of section 13 of the integration notes.

====  ========  ========================================  ====================================  ==============================
ID    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ==============================
R47   high      The model held the block's derates in     The clock to output and clock tree    run 28, all 18 comparisons of
                its setup and hold arcs but not in its    arcs are scaled by the early and      each build; the spoiled case
                clock to output arcs, so its figures      late derate when the model is         of a top that derates the
                held only under the trial top's own       written, so every arc holds the       model again fails by 7.4 ps
                derate settings. A top that derated       block's derates, and a top holds      (handoff-trial-bad)
                only the kit's cells read the outputs     the model cell at 1.0. The contract
                up to 27.7 ps optimistic at SS.           is given in the integration notes.
R48   high      The clock pin loads are the effective     The driver is a rule of the           run 28, trial with BUFx4,
                capacitance that a BUFx12f sees, the      integration notes: a BUFx12f or       BUFx8 and BUFx12f behind
                trial's own clock driver. With a BUFx4    stronger at each clock pin, with at   60 ohm and 12 fF
                the model read input hold up to 5.3 ps    most 60 ohm and 12 fF of wire. The    (handoff-trial-drivers)
                optimistic at SS.                         margin that other drivers need is
                                                          measured and given there.
R49   medium    A path that leaves the block and comes    Recorded as a limit of the models     run 29, chain join timed flat
                back through the top (a scan chain        in the integration notes: such        and with the model
                joined through a top buffer) keeps no     paths are pessimistic with the
                credit for the clock path common inside   model and are timed flat where
                the block. The model read it 18.9 ps      margins are tight.
                pessimistic at FF and 32.6 ps at SS.
R50   medium    The resets were false paths on both       The hand-off step gives each          run 28, reset figures of every
                sides, and the plan named a budget for    reset's remaining budget per corner   build and corner; the check
                the top that no note gave. A model that   (integration notes, section 7), and   step fails on a reset arc
                regained a reset arc would have gone      the check step fails on any model
                unseen.                                   that carries an arc on a reset pin.
R51   medium    The switching of ``scan_en`` is timed     Recorded as open. The block's own     none
                in no mode, since both modes hold it      constraints hold the enable
                by case analysis, and the comparison      constant too, and capture at speed
                takes one worst figure a pin over all     is not constrained.
                clocks.
R52   medium    The flat session read no exception of     The flat session applies the          run 28, every flat session
                the block, so its crossings failed        block's exceptions with their         (worst inside the block, for
                inside the block (setup -636 ps at        objects under ``u_block`` and fails   example 4.6 ps hold at FF in
                ``u_regs.data_q[11]``), and its           on any path inside the block that     the recovery build)
                internal slack was never compared with    misses.
                the block's sign-off.
R53   medium    The clock pins carried no figure. The     The clock tree arcs are derated       run 28, model written with
                model's clock tree latency was 12.4 ps    with the others (R47). Pulse width    derated clock tree arcs
                short of the flat latency at SS, and      and period at the clock pins are
                pulse width and period were never         not compared, which the integration
                compared.                                 notes state.
R54   medium    Every top pin stood in line with its      The APB pins of the top stand         run 28, trial layout and its
                block pin, so every route was a           9.6 um along the edge and four scan   fault of an abstract without
                straight stub and the bar on wires over   pins on the far edge, so routes bend  obstructions
                the block could not fail.                 and go round the block. An abstract
                                                          without obstructions is a fault that
                                                          fails the bar.
R55   medium    The margin of 12.48 um puts the block     The rule is stated in the             run 28, trial at a margin of
                on the tracks' lattice, a placement       integration notes (section 12.5),     12.50 um
                rule that the notes did not give.         and a margin of 12.50 um must fail
                                                          the router.
R56   medium    The supply bar joins the top's copy of    The bar rests on the trial's own      run 28, trial layout with the
                every pin shape, and the layout tool's    walk of the wiring, which counts      strap fault
                grid check treats the block's pins as     every block M9 pin shape of each
                joined inside the block, so it passes     net that the top joins. The top's
                with a strap left out. The top's drop     own drop is left to the top.
                is not checked.
R57   low       The trial holds one load and slew point   Recorded; the model's tables cover    none
                at the pins.                              0 to 318 ps and 0.12 to 92 fF.
R58   low       The plan's example of the clock pin load  The example names clock, build and    integration notes, section
                named no clock, build or corner.          corner.                               12.2
====  ========  ========================================  ====================================  ==============================

The trial also showed the following two points of the block itself, which
are recorded and not repaired in this release, because a repair changes a
signed-off layout or its abstract.

====  ========  ========================================  ====================================  ==============================
ID    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ==============================
R59   medium    Beyond the last VDD strap at the east     Recorded with its cause in the        sign-off drop tables of runs
                edge (x 232.61 um), each rail reaches     integration notes (section 5.1);      26 and 28, analysis run again
                the grid through one via stack. The       the recovery build's VDD drop of      with the named cells at 0 W
                recovery tree put four mesh clock         1.78% stays under the 3% limit.
                buffers and 45 inverters on one such
                rail, and its VDD drop rose from 1.44%
                to 1.78%.
R60   low       The block's GDS holds the M8 supply       Recorded in the integration notes     run 28, abstract check
                straps as wiring only, with no pin        (section 13.3); the abstract check
                shape or label, while the abstract        compares them on the drawing layer
                gives them as supply pins.                with the GDS net property.
====  ========  ========================================  ====================================  ==============================


7. Review of the regular grid plan
==================================

The grid plan of the regrid build (specification, section 9.1) was given,
with the requirements, to a reviewer who had no part in it. The reviewer
worked cases through it on the build's floorplan and first routed layout
(run 31), on the recovery build's layout and drop tables, and with the
drop solver from the layout databases, and reported the following faults.
Run 30 is the drop estimate on the recovery placement, run 31 the first
layout of the regrid build, and run 32 its layout with the fixes, signed
off.

====  ========  ========================================  ====================================  ==============================
ID    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ==============================
R61   high      Four M9 straps overhang a macro's edge    The macros get no M8 straps; their    run 32, 0 router violations
                on the side without pins (7.074,          bars reach M9 through the macro       and sign-off's rule check
                110.038, 128.034 and 230.998 um). The     stacks alone, which the M9 straps     clean; the drop solver is fed
                macro grid's M8 straps ran to the far     over them keep (7,272). No offset     at the M9 straps, so the
                side of those straps, over the rows,      of 47 straps a net at 5.04 um         estimate is unchanged
                and their M8 to M9 cuts stood beside      avoids the overhang.
                the rail stacks: 46 V8 and M8 faults
                that the router left (run 31).
R62   high      A rough drop analysis of run 31 put       Left as it stands: sign-off's         run 32, sign-off drop 6.65 mV
                VSS at 9.96 mV, above the 8.93 mV         analysis of run 32, with the          on VSS and 7.33 mV on VDD
                target. A mesh clock buffer stood in      workload's own power, gives 6.65 mV
                the 0.48 um row between the macro         on VSS. Closing the escape strips
                rows inside a pin-escape strip, whose     across that row would move the end
                VSS rail ends 4.33 um beyond its          cells of the row under a blockage
                first stack.                              and change the recovery build's
                                                          rows, which the build keeps.
R63   medium    The plan counted one signal track a       The plan gives the measured           run 31, tracks measured on the
                stack column on M3, M5 and M7. The        figures: 3.0% of M3, 8.0% of M5       routed layout
                stacks' M5 and M6 pads are 46 to 54 nm    and 5.0% of M7 across the core, 24,
                wide and wires keep 72 nm from them,      48 and 22 tracks of channel A
                so a column takes two M3, four M5 and     against 12, 27 and 12 in the
                one or two M7 tracks.                     recovery build.
R64   medium    The generator ran rails into the          M2 to M8 are blocked over every       run 32, no rail or stack in a
                pin-escape keep-outs to reach a strap,    keep-out while the grid is drawn,     keep-out; grid check worst
                and put 154 VSS stacks 3.74 um from the   to 0.1 um short of its ends so that   ends 4.818 um (VDD) and 4.326
                list macros' pins (run 31).               the rails along the macros' edges     um (VSS)
                                                          keep their stacks.
R65   medium    In each mesh column the rails of one      Recorded in the plan: two straps of   run 32, sign-off drop; the
                net hang on one stack (VSS in the west,   each net need 7.56 um at this pitch   two-cut stacks stay in reserve
                VDD in the east), as do the VDD rails     and the rows are 5.78 um long. The
                of the strip beside the list macros.      fence stacks carry 3.94 mA, as under
                The plan's derived 63 uA for the worst    the old grid, and the estimate's
                stack is below the estimate's 78.4 uA.    figure is the one given.
R66   low       The text disagreed with the layout:       Corrected in the plan.                specification, section 9.1
                the VDD strap at 128.04 um does stack
                onto the list macros' bars, the west
                column also holds the VDD strap at
                7.08 um, the M9 straps span y 1.071
                (VDD) and 1.040 (VSS), and the
                recovery build's worst point lies 4.05
                um beyond its stack.
====  ========  ========================================  ====================================  ==============================


8. Review of the speed grade plan
=================================

The plan of the speed grade (specification, section 15) was given, with
the requirements, to a reviewer who had no part in it. The reviewer worked
cases through it on the starting point (run 35), on the first layouts of
the speed grade (runs 36 and 37) and their sign-off reports, and on the
RTL, and reported the following faults. Run 38 is the layout with the
fixes, signed off.

====  ========  ========================================  ====================================  ==============================
ID    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ==============================
R67   medium    The merge-loop budget took 50 ps of       The budget table takes the lead       run 38: leads of 49.2 to
                clock loss, but the failing path of the   after routing at the tree stage's     61.3 ps at the tree stage;
                starting point lost 85.9 ps (launch at    bound with a 20 ps allowance, the     merge loop +119.1 ps at SS
                264.1 ps behind the stage-3 clock gate,   gated branch (22 ps) and the
                capture at 161.1 ps, 17.1 ps of common    derates (5 ps), which leaves 609 ps.
                path credit). The tree stage measures     The speed grade's tree stage stops
                the lead on estimated wires, about 20 ps  above a lead of 70 ps instead of
                short of the routed lead, so its bound    100 ps.
                of 100 ps allowed about 120 ps.
R68   medium    ``m_bev_tready`` reaches the enable of    The specification gives the           run 38: neither input holds a
                the egress clock gate, whose clock is     effective budgets. A port delay cell  port delay cell; the stage
                early and whose setup is 54 ps, so its    that leaves its port less than        took 6 swaps back; worst setup
                path has about 233 ps inside, not         100 ps of setup slack is taken        +62.0 ps at
                416 ps. The port delay-cell step gave     back, which keeps it off both tready  ``m_idx_tready``
                it an HB4xp67 (94.3 ps at SS) and made    inputs.
                it the worst path (+77.2 ps, run 37).
                ``m_idx_tready`` ends at the FIFO count
                through its adder.
R69   medium    The VSS drop of run 37 was 9.01 mV,       The drop target of the regrid build   run 38: 7.46 mV on VDD and
                above the regrid build's 6.65 mV and the  stands in the plan. Every mesh        6.43 mV on VSS; mesh port
                frozen build's 8.93 mV. The mesh tree     clock buffer whose loads lie in one   skew 29.2 ps at SS against a
                came out one level deeper, with 26        fence is moved into it at the centre  bound of 50 ps
                buffers stacked at the north end of the   of its loads, level by level (109
                west fence against 13. The plan gave no   buffers above the leaves).
                drop target.
R70   low       The plan said the speed grade removes     Restated with the measured split and  run 38: 1,335 cells (481 hold
                both causes of the port hold cells, but   with the earlier builds counted the   cells, 854 port delay cells),
                it places no branch, and the mesh inputs  same way (1,167 and 1,705).           3.68% of standard cells
                still needed a hold cell each after the
                delay cell (run 37). The regrid build's
                1,662 left out its 43 port buffers that
                repair had made delay cells.
R71   low       A swap was taken back for setup alone.    A swap whose output edge is slower    run 38: no slew or load
                HB4xp67 reaches the 320 ps slew limit at  than 200 ps at SS is taken back.      violation at sign-off
                about 18 fF, and swapped cells drove up
                to 60 um of wire.
R72   low       The starting point's figures disagreed    Corrected in the plan.                specification, section 15.1
                with its reports: the merge loop's split
                (about 285 ps of logic, 67 to 70 ps in
                the pin inverters), the pooling select
                (1,024 bits, six repair buffers), the
                pooling budget and the missing class
                "other".
R73   low       The drop-in claim held only for the LEF.  The plan says what a top takes: the   specification, section 15
                A top that times the block flat or        same LEF, and for flat timing and
                merges its GDS needs the speed grade's    GDS the speed grade's other views.
                netlist, parasitics, constraints and
                GDS.
====  ========  ========================================  ====================================  ==============================

The reviewer found no fault in the three-cycle release of a colliding
bank, the SRAM read, the forwarding compare, the bank issue paths, the
arithmetic of the port budgets, the mesh timing, the bound of the
crossings to the APB clock, hold at FF, the scan shift mode with the delay
cells, a delay cell as a port buffer, the honesty of the hold count, the
uncertainty, the clock slew and the SLVT share.


9. Review of the spare-cell and tile-number plan
================================================

The plan of the spare build and the tile-number ECO (specification,
section 16, and interface, section 3.4) was given, with the requirements,
to a reviewer who had no part in it. The reviewer worked cases through it
on the first spare build and the first complete ECO database (run 41),
timed with the router's timer on the flow's extraction, and reported the
following faults. Runs 42 and 43 are the builds with the fixes, signed off.

====  ========  ========================================  ====================================  ==============================
ID    Severity  Failing case                              Fix                                   Covered by
====  ========  ========================================  ====================================  ==============================
R74   high      The counter's state was never fed back.   The plan names a port net the same    run 41: the ECO stage stopped
                Each output inverter drives a port net    on both sides, so the logic reads     on eight port nets without a
                that the carry logic also reads, but the  the port net it drives, and the ECO   driver before the fix; run 43:
                plan named it as a port on one side and   stage stops on any changed net        equivalence, RTL comparison
                as a new net on the other, so eight new   without exactly one driver.           and gate simulation pass
                nets had loads and no driver. Bits 1 to
                7 would stay 0.
R75   medium    Nothing told a top that the tile-number   The integration notes say which       integration notes, sections 1
                build's model differs: the eight pins     build a top takes for the tile        and 15; run 43 hand-off
                become clocked outputs (+246 ps setup at  number, that its LEF is the regrid
                SS, +34 ps hold at FF), and               build's, and which pins change in
                ``m_idx_tready`` gains arcs to the new    its views.
                flops and about 2.3 fF of load.
R76   low       The cone takes the core reset at the      Recorded in the plan with its cost.   run 43: every core reset
                root of its tree (``u_core_rst_sync``'s   No buffered copy stands nearer the    endpoint keeps more than
                select), and its three loads and 15 um    index cluster than the root.          100 ps of slack at SS
                of wire slow every core reset endpoint
                by about 21 ps (``m_idx_tvalid`` +125.2
                to +104.5 ps).
R77   low       The clusters of banks 0 and 2 lie 20 to   The plan gives each cluster's         specification, section 16.1;
                38 um from the mean place of their        farthest spare and the reason (the    run 42 picture
                registers, which falls on their macros;   channel between the macros is full).
                an 8-step carry with hops of 20 to 60 um  A cluster's cells stand within a few
                would need 100 to 360 ps.                 microns of each other, so only the
                                                          wire to the bank's logic is long.
R78   low       The interface gave one set of chain       The interface gives the tile-number   interface, section 7; run 43
                lengths for every build, but chain 0 of   build's lengths.                      scan shift simulation
                the tile-number build holds 1,330 flops.
R79   low       The plan cut the cone behind the port     Corrected: the port is tapped ahead   specification, sections 15.5
                buffer of ``m_idx_tready`` in one         of its buffer. The speed grade's      and 16.4
                sentence and ahead of it in another, and  section says that hold repair gave
                section 15.5 said no delay cell stands    that buffer its HB2xp67 after the
                on that port, whose buffer is an          port step.
                HB2xp67.
R80   medium    Found by the trial, not the review: the   The logic reads each bit from a       run 45: the trial's model and
                tile-number models read ``m_idx_tready``  spare NAND2x1 copy of the port's      flat timing agree within
                setup 29.7 ps late at SS (16.5 at TT,     inverter, so that each port net       1 ps on ``m_idx_tready``
                12.1 at FF), above the trial's bar of     carries its port alone.
                5 ps. The carry logic read the eight
                port nets, and the model writer times
                setup with every output at its largest
                load (92 fF in all), which slowed those
                side inputs.
====  ========  ========================================  ====================================  ==============================

The reviewer found no fault in the carry timing at 800 ps within the
index cluster, hold at FF into the new flops with the spare delay cell,
the effect of the tap on the existing ``m_idx_tready`` paths (up to 8 ps),
the clocking of the new flops from the stream register's leaf, the reset
cases of the interface, the wrap, the output budget, the tie cells left
behind, the constant-output entry, the scan parity and shift hold of the
new hops, renamed registers, the spare count and the spares' power and
routing.


10. Review of the test-mode plan
================================

The plan of the capture mode (specification, section 17, and its
constraints, sign-off settings and scan enable stage) was given, with the
requirements, to a reviewer who had no part in it. The reviewer read the
plan, the RTL and the first capture-mode sign-off of the regrid build with
the scan enable stage, and reported the following faults. The fixes were
made before the sign-off runs of every build in run 48.

====  ========  ========================================  ========================================  ==============================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ==============================
R81   high      The scan enable stage placed new delay    The spare build wires two of its own      run 48: the spare build's
                cells in the spare build and cleared 308  spare HB4xp67 cells in metal alone, and   final masks differ from its
                fill and decap cells next to the index    the stage checks that no cell moved or    finished layout in M1 to M7
                cluster, so its base layers differed      changed. The tile-number ECO takes only   and V1 to V6 only (make check-
                from release 1.5. A top that took the     spares whose output drives nothing. The   masks-spare)
                spare build for later changes in metal    frozen, recovery and regrid builds and
                would need new base layers for the tile   the speed grade take new cells in a
                number.                                   stage of their own after their last
                                                          stage, whose results are kept as
                                                          6_finish.
R82   medium    The speed grade's functional file now     The speed grade's stamps cover both       run 47: synthesized netlists
                reads the other builds' file, but its     files, and the shared file unsets the     of the frozen build, the speed
                stamps named only its own, so a change    two values once read. Constraints are     grade and both tile-number
                of the shared file would leave the        read from the project's root, as          syntheses equal to run 46;
                speed-grade builds stale. The two values  sign-off reads them.                      views written from both forms
                that it sets stayed defined in the                                                  equal
                session.
R83   medium    In capture the resets are static, so      The rule stands in the interface          run 47: with the resets timed,
                capture patterns do not test the reset    (section 7) and the integration notes     hold misses by up to 9.2 ps at
                distribution, and a pattern that toggles  (section 8). Timed as synchronous inputs  SS and 8.2 ps at FF at
                a reset is untimed.                       in capture, the resets would miss hold    u_core_rst_sync.first_q
                                                          at the first stages of both
                                                          synchronizers, so the rule is kept and
                                                          the gap listed.
R84   medium    Nothing but prose limits a capture cycle  The rule is given in the interface        run 49: each pattern pulses
                to one clock. The crossings from          (section 7) and the integration notes     one domain
                apb_pclk to core_clk have no hold check,  (section 8). Pulsing two domains
                and core registers clock 185 ps after     together is not supported.
                APB ones at SS.
R85   medium    A top could not time scan_en at the       The hand-off writes capture-mode models   run 48: capture models of
                block: only the functional and shift      at each corner beside the constraints,    every build match flat timing
                modes had models, and both hold it        the trial top compares them with flat     in the trial top, 0 faults in
                constant.                                 timing, and the integration notes give    21 capture comparisons
                                                          the window of scan_en at each corner.
R86   low       The interface listed scan_en as static    The port table and section 7 give the     interface, sections 1 and 7
                and covered only shift.                   capture rules.
R87   low       Sign-off held every functional port to    Per-interface entries for both test       run 48: sdc check
                40% in the test modes, below the 45, 55   modes, as in the locked functional
                and 50% of the constraints.               entries.
R88   low       The stage put plain fillers where it had  The stage fills its gaps with decap and   run 48
                cleared decap cells, and the plan named   filler cells ahead of the router's pass,
                a stage in the tile-number build.         which mends any spacing, and the plan
                                                          was corrected.
R89   low       The plan said the registers behind an     Corrected: a read register takes the      specification, section 17.2
                SRAM capture an unknown word, but a       macro's word only when it loads from the
                forwarded read takes the write data and   macro, and only that path and the macro
                a register that does not load keeps its   inputs go untested.
                value.
====  ========  ========================================  ========================================  ==============================

The reviewer found no fault in the coverage of the SE pins (9,131 of
them, 9,098 flops and 33 clock gates, timed at SS and FF), the clock
gates' latch in a pulsed or idle domain, the reset crossing entry under
the static rule, the crossings' setup in capture, the counter flops and
spare flops of the tile-number build, the mesh stages, the tied index
byte, the speed grade's period and uncertainty as read, and the stand-alone
constraints written from nested files.

11. Review of the power recovery plan
=====================================

The plan of the low-power build (specification, section 18, in its first
form with measures 1 to 6, the RTL patch and the layout recipe) was given,
with the requirements, to a reviewer who had no part in it. The reviewer
read the plan, the patch and the RTL, ran the lockstep check with its own
bad case besides the project's, the four-state run on the patched RTL, the
scan shift and capture checks and a timing script on a first layout (the
patch with measure 4), and reported the following faults. The fixes were
made before the sign-off runs of the low-power build.

====  ========  ========================================  ========================================  ==============================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ==============================
R90   high      The first layout, with the tree aimed at  Measure 4 was taken back and the build    run 60: 1,881 hold cells,
                a 50 ps clock slew, had 2,497 hold cells  keeps the regrid recipe; its hold cells   4.84 % (make check-hold-
                (6.35 %), over the limit of 2,000 and     are checked by cause as in the other      lowpower)
                5 %, mostly at input ports.               builds.
R91   high      With the slower tree the scan_en tree     Measure 4 was taken back. The build's     runs 60 and 61: scan_en setup
                grew, so the time by which a top must     scan enable stage gives the tree loads a  +2,941.9 ps at SS in the
                settle scan_en rose to about 2.45 ns,     buffer behind the delay cells, which the  stage's own timing; settle
                past the 1.9 ns that the integration      layout needed for the slew limit, and     and hold-after in the hand-
                notes give a top.                         the hand-off gives its settle time.       off (section 17.4)
R92   medium    The goal is met only through the macros'  Section 18.2 says so, gives the power     run 58: 81.60 mW without
                views, which charge a fixed 1.345 pJ on   without the macro gates, and the README   measure 1; run 60 with it
                every clock edge of either macro; the     lists the caveat among the open items.
                plan did not say so plainly.
R93   medium    The plan said nothing of the static       The drop of the build is judged by        run 61: ir check
                drop where power moves, and the drop      sign-off as for every build and given in
                analysis counts each macro at its fixed   section 18.4.
                3.5 or 1.5 mW.
R94   low       Several figures were wrong: the gated     Corrected in section 18.1. The new-entry  specification, sections 18.1
                registers are 7,008 and the ungated       gate was dropped and measure 3 expects    and 18.2
                2,090; each occupancy gate opens in       0.1 mW.
                about 11 % of the cycles, so measure 2
                is worth about 0.55 mW; the index unit's
                new entry loads in 81 % of the cycles,
                so its gate saves nothing.
R95   low       Measures 5 and 6 were in the plan but     Both were tried on layouts and taken      runs 53 and 55
                not in the recipe, and their expected     back; section 18.2 gives what they did.
                savings had no measured basis.
R96   low       The recovery floor cited the wrong        Corrected to the kit update's losses in   specification, section 18.3
                sections and a loss of 25 ps that the     sections 13.7 and 17.6.
                specification does not give.
====  ========  ========================================  ========================================  ==============================

The reviewer found no fault in the following. Each macro gate's enable is
that macro's own chip enable at the same edge, and each list gate's is
``list_ce_q``; the held-entry and counter gates open on the old load
conditions; no forwarding or collision path passes a new gate. Each
occupancy gate serves one buffer and bank, and a release still wins over
a set. The registers behind new gates that have a reset (occupancy words,
counters' upper halves) open for it. The test enable opens every new gate
in shift. The new enables' setup at SS was at least 186.6 ps and their
hold at FF at least 78.7 ps on the first layout, the SRAM clock lead came
out at 50.9 to 58.3 ps through the gates with no hold cell ahead of any
SRAM input, gating is exact for the macro models, and the mesh keeps its
two stages and 1,088 chain flops. The reviewer's own bad case, a macro
gate's enable delayed by one register, failed all twelve lockstep runs.

12. Review of the compact floorplan
===================================

The plan of the compact build (specification, section 19, in its first
form) was given, with the requirements, to a reviewer who had no part in
it. Four points came from a budget review of the plan before the build
was started, and the section answers them with figures (R98 to R101).
The reviewer worked the listed cases on the first routed layout of the
chosen floorplan and its sign-off run (run 68), timed both that layout and
the low-power build's in the layout tool, and reported the following
faults. The fixes were made before run 69, which recorded the build.

====  ========  ========================================  ========================================  ==============================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ==============================
R97   medium    The first bound on the scan enable tree   The step cuts scan_en's hold, holds       run 69: 316 tree cells before
                ran a repair of the whole design with     every cell and net but the tree's own,    the delay cells, 192 resized,
                scan_en's hold uncut: it put 120 hold     and stops when the bound is missed        latest SE pin 105.9 ps inside
                buffers into the tree, resized 4,296      (flow/cts_recovery.tcl). The finishing    1,100 ps; 1,519 hold and port
                cells (1,571 by threshold voltage, SLVT   stage repairs the tree's slews on         delay cells, SLVT 1.42 %;
                from 0.52 to 2.57 %) and still missed     extracted wires.                          electrical check passed
                the bound by 82.8 ps without stopping.
R98   medium    Hold cells against 5 % (budget review):   Section 19 gives the hold cells by        run 69: make check-hold-compact
                the section gave no count or cause, and   cause, and the check counts the port      (--count-port-delay)
                the check left out the 35 port delay      delay cells too. The internal cells come
                cells. The first layout had 1,765 hold    from skew between gated branches (bank
                cells and 35 port delay cells (4.76 %),   1's s3 registers are clocked 22.5 ps
                580 of them internal.                     after its s2 registers at FF).
R99   medium    Channel density at 30,107 um² (budget     Recomputed with the compact columns:      specification, section 19.3
                review): the section gave 0.78 in 27 um   30.36 um channels, 0.66 placed and 0.70
                channels, figures of the released         routed; the bound is set by density,
                columns, not of the compact ones.         since those channels pass 30 um too.
R100  medium    The cut between the macro rows (budget    The nets across the cut are counted by    specification, section 19.4
                review): the section repeated about 520   kind from the guides (901 in channel A,
                wires a channel beside a table that       of which 132 feed macro inputs, 108
                counts more.                              carry read words and 375 join unnamed
                                                          gates).
R101  low       The list macros stay in the center        No change; the floorplan check holds the  run 69: make check-floorplan-
                column and the width comes from the       center column (13.298 um) and the         compact
                center, the fences and the bands (budget  keep-out (4.442 um, blocked to the bank
                review).                                  edge).
R102  medium    Tree figures were the tree stage's        Section 19.7 gives the routed figures     run 69: sign-off clocks check,
                estimates; the routed SRAM lead at FF     and names the stage of each; the lead is  hand-off
                is 24.8 to 33.3 ps, below the "about 26   within what section 6.2 allows, since no
                ps" of section 6.2.                       SRAM input has a hold cell and macro
                                                          input hold is met.
R103  low       The floorplan check holds the plan's own  Section 19.3 gives each region's          specification, section 19.3;
                widths only, has no bound on density or   density from the figures script; the      make compact-figures
                band height, and the plan's center        check is not extended, and the plan's
                column (13.32 um) differs from the        figure is the target that the site grid
                layout (13.298 um).                       rounds.
R104  low       The drop was only expected; the grid      Measured figures entered; the comment     run 69: ir check
                plan's comment put M8 straps over the     corrected.
                macros.
R105  low       No figure for the merge loop: its write   Added to section 19.7.                    run 69: slack check
                port is the build's worst path.
R106  low       The scan enable figures of section 17.4   Added to sections 17.4 and 19.7.          run 69: hand-off
                had no row for this build.
R107  low       The 25 ps setup floor was a target that   A goal of at least 0.025 ns on            run 69: goals check
                no check held.                            setup_slack_func_SS_ns in the build's
                                                          configuration.
R108  low       The APB pin step was wrong (0.443 um for  Corrected; the record row was committed   run 69
                0.427 um), a stale overflow report of     after run 69 with --record.
                the first floorplan lay beside the
                current ones, and sign-off failed on its
                record row.
====  ========  ========================================  ========================================  ==============================

The reviewer found no fault in the outline (31,418.3 um², 1.600), the
columns and bands of the layout, the pins (edge, order and layer equal to
the low-power build's on every edge), the supply grid (44 straps a net,
one of each net wholly inside each fence, M8 in the bands only), the
density tables, the mesh span (+241.8 ps setup at SS and +68.2 ps hold at
FF in the flow's timing), the SRAM inputs (no hold cell ahead of any,
worst macro input hold +13.2 ps at FF), global route (no overflow, 21.4 %
of the resource) and the other targets (hold at least +6.7 ps in all
modes, SLVT 2.57 %, clock slew 29.1 ps, 62.59 mW, no rule violation).
