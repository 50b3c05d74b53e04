.. ----------------------------------------------------------------------
.. 14_speed_grade.rst    Speed grade at 800 ps and release 1.4
.. ----------------------------------------------------------------------

==============================================
Runs 35 to 39: speed grade, release 1.4
==============================================

The speed grade runs the core clock at 800 ps (1.25 GHz) and drops in for
the regrid build with the same abstract (specification, section 15). Run 35
timed the regrid build at the new period, runs 36 to 38 built and signed
off the speed grade in a working build folder, and run 39 is the release
run on a clean checkout.

1. Starting point (run 35)
==========================

Run 35 is ``make fast-start`` at commit 7221417: sign-off's timing groups
on the regrid build's routed layout of run 34 with the speed grade's
constraints, then ``scripts/path_classes.py`` on sign-off's endpoint
slacks and ``flow/path_report.tcl`` for the worst path of each class. It
took 11 min 21 s. Setup at SS failed on 2 endpoints, and every other
timing check passed.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 164 s
         fail setup/func/SS: -0.003578 ns (at least 0), u_bank2.s3_buffer$_DFF_P_/QN
              to u_bank2.u_buf1.u_macro/wd_in[89]; 2 of 20415 endpoints miss, by 0.005502 ns in all
   PASS  clocks       22 of 22 items passed, 680 s

The classes, the two failing paths and their parts are given in the
specification, section 15.1. The router's timer on the same extraction
read the merge-loop path at -12.4 ps against sign-off's -3.6 ps, and a
third endpoint in the pooling class at -3.5 ps, so the tables take
sign-off's figures and the full path reports only its parts.

2. First layouts (runs 36 and 37)
=================================

Run 36 is ``make fast`` and a sign-off run at commit 7221417. Synthesis
against 800 ps gave 28,775 cells and an estimated slack of +31.8 ps. A first
attempt had used the synthesis script without the kit update's ban, and
its last stage stopped on an ``AOI221x1_ASAP7_75t_L``, which the update
bans and which has no twin; synthesis now bars the 22 banned LVT cells.
Sign-off passed every check but power: the workload ran the core clock at
943 ps, and the configuration now passes the bench ``+period_ns=0.800``.

.. code-block:: text

   cts: slow       setup     3.7 ps  hold    24.1 ps
   eco_final: slow       setup    58.9 ps  hold    19.6 ps
   eco_final: fast       setup   215.6 ps  hold     5.1 ps
   check_hold: 1694 hold buffers, 4.53% of 37384 standard cells

The hold cells were traced on the recovery and regrid builds first
(specification, section 15.5). Tree-stage runs on copies of their
placements reproduced their counts exactly (1,056 and 1,451 at the tree
stage) and showed that the regrid build's 256 ``s_pil_tdata`` ports had
crossed the step of one HB4xp67 each. Run 37, at commit f4a2995, gives the
input ports that miss hold a delay cell as their own buffer before hold
repair. A first trial of the step on the tree stage alone swapped the
buffer of ``s_pil_tlast``, which drives a repair buffer tree, and setup fell
to -18.1 ps at 191.5 ps through the cell; the step was limited to buffers
that drive at most two pins. Run 37 passed sign-off with 471 hold cells
at the tree stage against 1,624, and 1,452 in all with the delay cells
counted.

3. Review and run 38
====================

The plan and runs 35 to 37 were reviewed (design review, section 8, R67
to R73). The worst setup path of run 37 was ``m_bev_tready`` through its
port delay cell (+77.2 ps), and its VSS drop was 9.01 mV, above the regrid
build's 6.65 mV. Run 38, at commit 2be11c3, takes three fixes: the SRAM lead
bound of 70 ps at the tree stage, the mesh buffers above the leaves moved
into the fences level by level, and port delay cells taken back below
100 ps of setup slack or above a slew bound. Three tree and route trials
in scratch folders and a drop-only sign-off run chose the bound.

=====================================  ============  ============  ==========  ============
Trial                                  Swaps kept,   Hold cells,   Hold cells  VSS drop
                                       taken back    tree stage    at route    (mV)
=====================================  ============  ============  ==========  ============
run 37 (no spread, setup take-back)    860, 0        471           105         9.01
spread, slew bound 100 ps              785, 74       442           364         6.38
no spread, slew bound 200 ps           854, 6        481           90          (not run)
spread, slew bound 200 ps (run 38)     853, 6        344           133         6.43
=====================================  ============  ============  ==========  ============

A bound of 100 ps took back 31 of the ``s_pil_tdata`` cells, whose edges
lie above 100 ps but well under the limit of 320 ps, and those ports then
took hold cells again, so 200 ps was kept. The spread took 137 cells off
the tree stage and added 43 at the route stage, since the west mesh stage
now clocks up to 29.2 ps before the mesh mean at SS (bound 50 ps).

4. Speed grade against the regrid build (run 38)
================================================

Run 38 is ``make fast`` and ``make signoff-fast SIGNOFF_FLAGS=--record``
at commit 2be11c3 (17 min 14 s with the project's checks). It gave SIGNOFF PASS with 29
checks passed. The following table compares it with the regrid build of
run 34, both timed under the updated kit with sign-off's extraction. The
failing endpoints at the start are those of run 35 on the regrid layout.
Hold cells are counted by the project's hold check with the port delay
cells included.

=======================================  ============================  =====================
Figure                                   Regrid (run 34)               Speed grade (run 38)
=======================================  ============================  =====================
core_clk period                          943 ps                        800 ps
Setup WNS at SS, FF, functional          +119.8, +269.2 ps             +62.0, +220.9 ps
Setup WNS at SS, FF, shift               +3,908.1, +4,049.2 ps         +3,931.5, +4,053.2 ps
Hold WNS at SS, FF, both modes           +19.0, +4.4 ps                +20.4, +5.8 ps
Setup TNS at SS, failing endpoints       0, 0 (at 800 ps: -5.5 ps, 2)  0, 0
Hold cells and port delay cells          1,662 and 43 (4.48%)          481 and 854 (3.68%)
Standard cells, area                     38,028, 5,979.3 um²           36,286, 5,923.0 um²
SLVT share                               0.72%                         3.53%
Mean clock latency at SS (core_clk)      242.5 ps                      271.5 ps
Port register skew at SS, core and mesh  12.3, 15.2 ps                 10.0, 29.2 ps
Clock slew at TT                         31.8 ps                       33.2 ps
Wire length                              661,423 um                    622,768 um
Global route usage, overflow             20.6%, 0                      19.4%, 0
Router violations, rule check            0, 0                          0, 0
Static drop, VDD and VSS                 7.33, 6.65 mV                 7.46, 6.43 mV
Power on the workload at TT              83.24 mW                      89.68 mW
=======================================  ============================  =====================

Power rose by 6.4 mW, of which 5.2 mW is the macros' own views and 1.3 mW
the standard cells, less than the 943/800 scaling of the plan. The drop on
VDD rose by 0.13 mV and on VSS fell by 0.22 mV, and both stay below the
frozen build's 9.68 and 8.93 mV.

The worst setup path is ``m_idx_tready`` to the index FIFO count at
+62.0 ps, as in the regrid build at 943 ps, and the worst hold path at FF
is in a bank's datapath (``u_bank3.s2_data[103]`` to ``s3_data[103]``,
+5.8 ps). The path classes before and after are given in the following
table, as sign-off's worst slack in ps and failing endpoints.

==================  ===============  ===============  =========  =========
Path class          Setup at SS,     Setup at SS,     Hold at    Hold at
                    start            end              FF, start  FF, end
==================  ===============  ===============  =========  =========
merge loop          -3.6 (1)         +119.1 (0)       +22.0      +17.3
pooling             -1.9 (1)         +121.9 (0)       +13.5      +9.4
bank issue          +12.8 (0)        +118.5 (0)       +4.4       +5.8
index list, FIFO    +24.6 (0)        +102.8 (0)       +14.2      +6.4
core ports          +45.5 (0)        +62.0 (0)        +7.1       +7.3
ingress steering    +48.7 (0)        +128.5 (0)       +11.5      +14.1
clock gating        +84.5 (0)        +124.4 (0)       +62.3      +56.5
reset               +126.0 (0)       +168.5 (0)       +7.6       +10.0
mesh                +128.1 (0)       +151.5 (0)       +7.1       +11.2
occupancy           +151.9 (0)       +185.4 (0)       +15.0      +16.3
registers, CDC      +160.9 (0)       +146.1 (0)       +9.9       +10.3
tile control        +256.6 (0)       +250.6 (0)       +15.9      +15.3
crossings to APB    +341.4 (0)       +412.7 (0)
SRAM read           +451.4 (0)       +439.9 (0)       +162.2
APB                 +4,285.3 (0)     +4,277.8 (0)     +5.5       +7.0
==================  ===============  ===============  =========  =========

The hold cells by cause are given in the following table for the three
builds of the same recipe, counted the same way on their final layouts.

================================  ==========  ==========  ==========
Cause                             Recovery    Regrid      Speed grade
                                  (run 34)    (run 34)    (run 38)
================================  ==========  ==========  ==========
hold cells from input ports       1,045       1,544       382
of which at ``mesh_in_*``         753         824         307
of which at ``s_pil_*``           289         718         72
hold cells on internal paths      90          118         99
port delay cells                  32          43          854
all                               1,167       1,705       1,335
share of standard cells           3.11%       4.48%       3.68%
================================  ==========  ==========  ==========

5. Release run (run 39)
=======================

Run 39 ran the steps below in order on a clean checkout of commit
f279d4b, with an empty build folder, on 15 cores. Every step passed.

==================================================================  ========
Step                                                                Time (s)
==================================================================  ========
``make signoff SIGNOFF_FLAGS=--release`` (five builds)              4,324
``make handoff``                                                    922
``make handoff-trial``                                              130
``make handoff-trial-bad``                                          73
``make handoff-trial-layout-bad``                                   17
``make handoff-trial-drivers``                                      17
``make handoff-trial-loop``                                         5
``make pictures trial-pictures``                                    56
``make check-abstract``                                             50
``make check-grid`` with the placed, bad and speed grade targets     18
``make fast-paths``                                                 5
``make fast-start``                                                 496
``make grid-estimate``                                              89
==================================================================  ========

.. code-block:: text

   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_regrid: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen, ECO, recovery and regrid builds are equal byte for byte to
those of run 34 in ``1_synth.v``, ``6_route.odb`` (but the ECO build, which
has none), ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
``6_final.spef``, and their GDS files are equal record by record without
the dates. Every sign-off figure of the four equals run 34's but the bench's
simulation time. Their hand-off views are equal byte for byte, the SPEF
files without their date line. The speed grade is equal byte for byte to
run 38 in the same files, with the same sign-off figures, and its LEF
abstract equals the regrid build's. The starting point gave run 35's
tables again, and the drop estimate run 30's.

The speed grade's models agreed with its flat netlist in all 6
comparisons, at most 0.70 ps optimistic and 4.70 ps pessimistic
(``apb_paddr[5]`` hold at SS, bar 5 ps). The pictures are
``runs/fast_routed.png`` and ``runs/fast_grid.png``, the second with the
signal layers hidden so that the M9 straps show.

6. Not done or not checked
==========================

* The class tables count sign-off's setup and hold checks once each; the
  full path reports come from the router's timer, which reads a few ps
  away from sign-off.
* The port branches are not placed by the recipe: the hold cells at the
  mesh inputs still depend on where the tree puts the west stage.
* The SRAM lead is bounded at the tree stage on estimated wires. Its
  value after routing is read from the hand-off's insertion figures, not
  checked by a bar.
* The mesh spread was tried with one set of settings. It raised the mesh
  port register skew from 15.2 to 29.2 ps, within the bound of 50 ps.
* The speed grade's models read the APB input hold up to 4.70 ps
  pessimistic, 0.30 ps inside the trial's bar, since its APB tree is about
  30 ps longer than the regrid build's.
