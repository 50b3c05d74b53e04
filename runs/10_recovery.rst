.. ----------------------------------------------------------------------
.. 10_recovery.rst    Recovery build, hold repair at its causes
.. ----------------------------------------------------------------------

==============================
Runs 14 to 25: recovery build
==============================

1. Runs
=======

Runs 14 to 24 laid out the frozen netlist under the updated kit, each from
the same recovery floorplan and placement, which do not change between them.
They ran on the working tree between commits f8173a5 and ad7a30b, with the
choices of section 2 switched on and off, and every count comes from that
run's final DEF through ``scripts/check_hold.py``. The timing columns are the
flow's own, on its extraction of the final database. Run 20 is the
configuration that was kept, and ``make recovery`` at commit ad7a30b rebuilt
it byte for byte. Run 21 is the whole sign-off run of run 18's layout, and
run 25 that of the kept build, on a clean checkout.

The runs are given in the following table. Hold cells are counted by cause
as input ports, scan hops and internal paths. No run had one on a path to an
output port.

===  =======================================  ==================  ======  ======  ========  =======
Run  Configuration                            Hold cells          Area    Std.    Setup SS  Hold FF
                                              (in/scan/int)       (um2)   cells   (ps)      (ps)
===  =======================================  ==================  ======  ======  ========  =======
13   release 1.0, frozen build, sign-off      7,081               582.7   43,417  +140.8    +4.0
                                              (2,972/3,281/827)
14   port lead (core 40, mesh 80 ps asked),   3,714               312.5   39,865  +104.7    +6.2
     chains in tree order                     (1,573/5/2,136)
15   14 and delay cells after the tree        3,075               230.8   39,222  +103.6    +5.9
                                              (1,134/4/1,937)
16   15 and each unit's clock gates placed    2,559               193.3   38,832  +117.2    +6.2
     together                                 (1,178/4/1,377)
17   16 and hold repair kept to the margin    920                 72.7    37,190  +125.8    -3.5
                                              (590/1/329)
18   17 and the ECO's repair on the routed    939                 74.2    37,209  +125.8    +5.1
     database                                 (591/2/346)
19   18 without delay cells                   1,864               160.5   38,140  +118.2    +5.1
                                              (1,411/2/451)
20   18 without the port lead (kept)          1,135               102.4   37,568  +106.7    +5.1
                                              (1,045/0/90)
22   18 with a mesh request of 70 ps          861                 75.5    37,030  +151.6    +5.6
                                              (547/3/311)
23   18 with a mesh request of 60 ps          318                 23.6    36,456  +148.4    +5.6
                                              (10/2/306)
24   18 with the ingress lead alone           1,125               94.6    37,326  +152.9    +5.2
                                              (821/3/301)
===  =======================================  ==================  ======  ======  ========  =======

2. Causes and fixes
===================

2.1 Scan hops
-------------

In release 1.0 a typical scan hop with hold cells ran from
``u_bank2.s2_data[190]`` behind the bank's s2 gate to the scan input of
``u_bank2.s1_data[187]`` behind its s1 gate. At FF the launch clock arrived
at 132.5 ps (early) and the capture clock at 156.4 ps (late), with 3.4 ps of
shared-path credit, so three BUFx2 cells had to make up the difference. The
chains had been stitched by location, across the branches of many clock
gates. In the recovery build the chains are stitched after the tree, in its
order (specification, section 13.4). The stitching stage reports at most two
hops per chain to a clock more than 5 ps later, and the scan-hop hold cells
fell from 3,281 to 5 in run 14 and to 0 in run 20.

2.2 Internal paths
------------------

The worst internal paths of run 14 ran from one gated stage of a unit to the
next, for example ``u_bank3.s1_data[122]`` to ``u_bank3.s2_data[122]``: the
launch clock arrived at 135.1 ps and the capture clock at 156.0 ps at FF,
with 6.8 ps of credit, because the two gates shared the tree only down to
its second level (47 ps). Placing each unit's clock gates together before
the tree (run 16) took the internal hold cells from 1,937 to 1,377 and setup
up by 13.6 ps. Of the 2,136 internal cells of run 14, 642 sat on the issue
stage, behind the led ingress slots (section 2.3).

2.3 Input ports
---------------

In release 1.0 ``mesh_in_data[5]`` reached ``u_mesh.west_stage_q[5]`` at
145.2 ps at FF, after its port buffer, against a required 166.3 ps: the
reference register's early arrival of 134.6 ps, the capture clock's late
arrival of 153.3 ps, 8 ps of uncertainty and a 5.0 ps hold time. Three
buffers made up the 21 ps.

The port lead put the ingress slots 25 to 38 ps and the west mesh stage 31 to
43 ps before the mean at SS (run 14), inside the sign-off window. It was
dropped for two reasons.

* Runs 20 and 24 differ only in the ingress lead. It saved 224 hold cells on
  the inputs and cost 211 on the paths from the slots to the issue stage.
* The mesh lead splits ``mesh_clk`` into two groups, one on each side of the
  mean. The port budgets count from the register nearest the mean, which
  then stands 12 to 16 ps from it. In run 23 (request 60 ps) that register
  was an east-stage flop 12 ps after the mean, and ``mesh_in`` met hold with
  10 cells only because its inputs were timed from there; from the true
  mean it would have needed about 7 ps more. In run 22 (request 70 ps) the
  reference fell on the other side and ``mesh_in`` took 547 cells. A build
  whose port timing depends on which group the reference register falls in
  does not express the interface's rule, so no lead was kept.

The input paths are met by the delay cells instead: 1,045 cells on the
826 bits of the two wide input buses in run 20, against 2,972 buffers in
release 1.0.

2.4 Delay cells and repair to the margin
----------------------------------------

With the delay cells barred (run 19) the build needs 1,864 hold cells of
160.5 um2. With them (run 18) it needs 939 of 74.2 um2, and the router ends
with no violation in both. The delay cells were kept. In the sign-off of the
kept build (run 25) the design rule deck found nothing beyond the markers
that stock blocks carry, and the routing and connectivity checks found no
open, short or rule violation, so every delay cell's pins were reached. In run 16 the layout
tool's hold repair at global route padded 1,642 ends that already met the
5 ps margin, with 1,459 cells (RSZ-9495, for coupling and variation). Keeping
the repair to the margin (run 17) left four ends at FF missing by up to
3.5 ps on extracted wires, all from the ingress slots to the issue stage.
The ECO's repair stage on the routed database mended them with 19 cells
(run 18).

3. Sign-off
===========

Run 21 signed off run 18's layout on the working tree at commit db09cd4:
every check passed but the record, which had no row for the new
configuration. Its port registers lay up to 47.5 ps from the mean of
``mesh_clk`` at SS against a window of 50 ps, which led to runs 22 to 24.
Its figures were setup +150.9 ps at SS, hold +2.9 ps at FF, 82.8 mW and a
static drop of 2.01% on VSS.

Run 25 is ``make signoff-recovery SIGNOFF_FLAGS=--record`` on a clean
checkout of commit ad7a30b, with an empty build folder. It synthesized the
frozen RTL, built the frozen and ECO builds as far as the recovery build
needs them, built the recovery build, ran the project's own checks on it and
its whole sign-off run, in 15 min 19 s. Its final DEF equals that of run 20
byte for byte. The verdict line and the worst items of the report read:

.. code-block:: text

   SIGNOFF PASS psd_top_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack    setup/func/SS   0.12193 ns, m_idx_tready to u_index.fifo_count_q[2]/D
   slack    hold/func/FF    0.003423 ns, m_bev_tready to u_pool.tile_event/D
   clocks   port_skew/func/FF/mesh_clk  0.016934 ns (at most 0.05), 0 of 1088 port registers over
   clocks   slew/func/TT    27.03 ps (at most 60); 0 of 9098 pins over
   ir       drop/VDD        1.7837 % (at most 3), 12.5 mV
   ir       drop/VSS        1.2959 % (at most 3), 9.07 mV
   frozen   ports, pins, pin_order, outline, layer/M8, layer/M9, layer/V8: 0 changes
   drc      0 violations beyond 45366 stock markers
   power    83.13 mW on the workload at TT

The record option wrote the recovery build's rows of runs/signoff.csv,
which were committed as commit e3edef1. The project's checks passed:
``check_hold`` (1,135 hold cells, 3.02% of 37,568 standard cells),
``check_dropin`` (die, rows, pins, supply wiring and macros of the ECO build,
no banned instance), ``check_cells``, ``check_mesh``, the kit check, the scan
shift through all eight chains of the final netlist, and the four-state run
of the final netlist.

4. Not done
===========

The hold margin at FF of the recovery build (3.4 ps at sign-off) was not
raised, since its repair keeps to the flow's margin. The rise of the VDD
drop to 1.78% was not traced further than its worst point at the east edge.
