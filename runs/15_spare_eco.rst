.. ----------------------------------------------------------------------
.. 15_spare_eco.rst    Spare build, tile-number ECO and release 1.5
.. ----------------------------------------------------------------------

==================================================================
Runs 40 to 46: spare build, tile-number ECO, release 1.5
==================================================================

The spare build is the speed grade with spare cells, and the tile-number
build puts the tile number on ``m_idx_tdata[31:24]`` by a metal-only ECO
on it (specification, section 16). Runs 40 to 45 built and signed off both
in a working build folder, and run 46 is the release run on a clean
checkout.

1. Spare build (runs 40, 42 and 44)
===================================

Run 40 is ``make spare`` and a sign-off run on the work that became
commit e44ac4c, with the spare flops' clocks not yet hung. The spare
stage placed 361 spares and 52 tie cells on the speed grade's tree-stage
database, and routing and the last repair ran as for the speed grade in
54 s. The spare flops' clock pins had been left unconnected, since the
stage took only pins of signal type as inputs, and sign-off refused them
twice:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 69 s
         fail undriven: 30 undriven nets and pins not listed under [[allow]] what = "undriven":
              spare_bank0_SDFHx1_0.CLK, spare_bank0_SDFHx1_1.CLK, ...
   FAIL  constrained  16 of 19 items passed, 719 s
         fail registers: 30 registers are clocked in no mode: spare_bank0_SDFHx1_0/CLK, ...

A flop with a tied clock pin is a register without a clock all the same,
so the spare stage now hangs each spare flop's clock pin on one of the
nearest leaf nets of its cluster's clock, at most two a leaf, after the
tree is built; the index cluster's flops take ungated leaves. The first
ECO (section 2) also showed that the index cluster was short of AND2 cells
for the counter as synthesis maps it, so its mix grew to 126 cells. Run 42
(the layout of commit e44ac4c, with the configuration just before it)
passed every check but two: an ``[[allow]]`` entry for the undriven clock
pins, no longer needed, matched nothing, and ``runs/signoff.csv`` had no
row yet. Run 44 at commit 5066657 is the same layout with the entry gone,
recorded with ``--record``:

.. code-block:: text

   SIGNOFF PASS psd_top_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The spare build against the speed grade, each from its sign-off run (run
39 for the speed grade, run 44 for the spare build), is given in the
following table. Cells, area and hold cells are counted by
``scripts/check_hold.py`` with the spares apart, and the SLVT share by
``scripts/check_cells.py`` over every standard cell.

====================================  ======================  ======================
Figure                                Speed grade (run 39)    Spare build (run 44)
====================================  ======================  ======================
Setup WNS at SS, FF, functional (ps)  +62.0, +220.9           +96.4, +238.3
Setup WNS at SS, FF, shift (ps)       +3,931.5, +4,053.2      +3,949.7, +4,066.0
Hold WNS at SS, FF, both modes (ps)   +20.4, +5.8             +18.6, +5.3
Hold cells, of which port delay       1,335, 854              1,423, 854
cells
Standard cells and area (spares       36,286, 5,923.0 um²     36,479, 5,903.4 um²
left out)
Spare cells and area, tie cells       none                    369, 45.4 um²; 53, 2.3 um²
SLVT share                            3.53%                   2.22% (821 cells)
Core clock latency (mean at SS)       271.5 ps                272.9 ps
Port register skew, core and mesh     10.0, 29.2 ps           12.5, 27.3 ps
Clock slew at TT                      33.2 ps                 33.3 ps
Wire length                           622,768 um              625,786 um
Global route overflow                 0                       0
Router violations, DRC                0, 0                    0, 0
Static drop, VDD and VSS              7.46, 6.43 mV           7.27, 6.45 mV
Power on the workload at TT           89.68 mW                89.57 mW
====================================  ======================  ======================

The spares take 1.0% of the standard cells and 0.77% of their area. The
routing and last repair stages start again from the tree with the spares
in place, so the spare build's repair differs from the speed grade's:
it added 88 more hold cells (1,423 against 1,335, 3.90% of standard
cells) and closed setup at SS 34 ps higher, on the same path from
``m_idx_tready`` to the index FIFO count. Both rails drop less than 3%
and within 0.2 mV of the speed grade. ``runs/spare_cells.png`` shows the
clusters on the routed layout, and ``runs/tile_number_spares.png`` the
spares that the ECO uses; ``make pictures`` drew both with
``scripts/spare_map.py`` from the final DEF files of run 46.

2. Tile-number ECO (run 41)
===========================

Run 41 is ``make tile-number`` on the spare build, in six attempts between
commits b94f1bf and 564a8bd, timed by the router on the flow's own
extraction. Each attempt changed only what the one before showed.

=======  ============================================  ==========================================
Attempt  Change                                        Result (SS setup, FF hold, new paths)
=======  ============================================  ==========================================
a        cone from synthesis against the speed         -43.3 ps: ten gates behind
         grade's constraints, 37 gates                 ``m_idx_tready`` and its 60 ps port
                                                       buffer, capture leaf 30 ps early
b        mapping with ``m_idx_tready`` 120 ps later    -130.7 ps: 15 AND2 against 10 in the
         (constraints/psd_top_tile_number.map.sdc),    index cluster, so gates came from the
         45 gates, seven levels                        pool, tile control and bank 0 clusters
c        index mix grown (AND2 20, OR2 8), port        +118.9 ps, but hold -4.2 ps at FF from
         tapped ahead of its buffer                    ``m_idx_tready`` to bit 0
d        the port enters through a spare HB4xp67       +55.3 ps, +25.3 ps
e        (review R74) port nets named alike on both    the stage stopped: 8 port nets without
         sides, driver check added                     a driver, because the port token
                                                       released the inverter again
f        port tie cells released once                  +55.3 ps, +25.2 ps; 54 spares, 78 nets
=======  ============================================  ==========================================

Attempt e is the driver check failing on a real bad database: the plan's
fix made the logic read the port net, and the stage released the port's
driver each time it resolved the port, so the inverters lost their
outputs again. With the release done once, every changed net has one
driver.

The leaf that clocks ``u_index.out_valid_q`` runs 30 ps ahead of the mean
core arrival at SS and 25 ps after it at FF, which is why setup needed the
shallower mapping and hold the delay cell.

3. Sign-off of the ECO (runs 43 and 45)
=======================================

Run 43 at commit 564a8bd signed off every group but one:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
         fail eco_cells_changed: 8 (at most 0)

Sign-off counted the eight tie cells that had held the ports low as
removed: they stayed in place, but with no connection left. The stage now
gives each of them one input of the nearest unused spare to tie, and lists
them with the spares. The trial of run 43's views then failed on one pin
(review R80): the models read ``m_idx_tready`` setup 29.7 ps late at SS,
because the carry logic read the port nets and the model writer times
setup with every output at its largest load. The logic now reads each bit
from a spare NAND2x1 copy of the port's inverter.

Run 45 at commit e21c987 is that database, recorded with ``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 155 s
   PASS  frozen       9 of 9 items passed, 234 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS psd_top_tile_number: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved all 9,106 registers against the patched RTL's
synthesis, the eight counter flops under their spare names. The frozen
table found no change of ports, placement, base layers, pins, pin order,
outline or the M8, M9 and V8 straps, and sign-off counted 0 cells added,
removed, resized and moved, and 96 nets routed again. The ECO's own change
record gives the spares used by master and the nets:

====================  =====
Spares used           Cells
====================  =====
SDFHx1                8
AND2x2                15
INVx2                 11
NAND2x1               8
NOR2x1                7
OAI21x1               5
BUFx2                 4
OR2x2                 2
XOR2x1                1
HB4xp67               1
all                   62
====================  =====

The new paths, from sign-off's timing of run 45: setup at SS +57.8 ps
from ``m_idx_tready`` to ``spare_index_SDFHx1_9`` (the design's worst),
+225.6 ps at FF; hold at FF +25.1 ps on the counter's paths in the router's
timing, and the design's worst hold stays +5.7 ps at FF on
``m_idx_tready`` to ``u_index.out_valid_q``. The eight outputs have
+230.4 ps of setup at SS against their budget. Hold is met with the one
spare delay cell; the hold check counts 1,424 hold cells, the spare
build's 1,423 and that cell. Clock slew at TT is 33.4 ps, at a counter
flop. ``make check-masks`` lists M1 to M7 and V1 to V6 as changed, and no
base layer:

.. code-block:: text

   FIGURE layers_compared 48
   FIGURE layers_differing 13
   FIGURE base_layers_differing 0
   compare_masks: PASS, metal only (M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6)

The scan trace finds chain 0 at 1,330 flops, the eight counter flops right
after ``u_index.out_valid_q``, 22 unused spare flops in no chain, and the
shift simulation passes through all eight chains. The patched bench passed
every run on the patched RTL with 100% of lines and 99.4% of branches,
and the sign-off draw of mutants 30 of 30 and 20 of 20; the draw put no
mutant on the counter, so ``make tile-mutants`` runs seven hand-written
ones, all caught.

4. Release 1.5 (run 46)
=======================

Run 46 is release 1.5, on a clean checkout of commit 14f9787 with an empty
build folder, in the steps of the following table.

================================================  ======  ==============
Command                                           Result  Time
================================================  ======  ==============
``make signoff SIGNOFF_FLAGS=--release``          pass    103 min 44 s
``make handoff``                                  pass    24 min 6 s
``make handoff-trial``                            pass    2 min 47 s
``make handoff-trial-bad``                        pass    1 min 41 s
``make handoff-check-bad``                        pass    1 s
``make handoff-trial-layout-bad``                 pass    18 s
``make handoff-trial-drivers``                    pass    15 s
``make handoff-trial-loop``                       pass    5 s
``make pictures trial-pictures``                  pass    1 min 30 s
``make check-abstract``                           pass    1 min 9 s
the grid checks of all builds                     pass    28 s
``make fast-paths``                               pass    6 s
``make fast-start``                               pass    10 min 10 s
``make grid-estimate``                            pass    2 min 0 s
``make tile-bench tile-mutants``                  pass    9 s
================================================  ======  ==============

The grid checks are ``check-grid``, ``check-grid-placed``, ``check-grid-bad``,
``check-grid-fast``, ``check-grid-fast-placed`` and ``check-grid-spare``.

Sign-off gave SIGNOFF PASS with the release bars for all seven builds:

.. code-block:: text

   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_regrid: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_tile_number: 30 passed; not applicable: antenna, rebuilt, levels, faults

The five earlier builds are equal to run 39 (release 1.4): their
``1_synth.v``, ``6_route.odb`` (the ECO build has none), ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.spef`` byte for byte, their
GDS files record for record once the dates are left out, and every
sign-off figure but the bench's simulation time. The 81 hand-off views of the five builds are equal to run 39's, the SPEF files without their date lines and the GDS files without their dates, and the LEF abstracts of the spare and tile-number builds equal the regrid build's byte for byte. The spare
and tile-number builds are equal in the same files to runs 44 and 45 of the
working build folder, and so are their sign-off figures, so the tables of
sections 1 and 3 hold for the release.

The trial timed each new build's models against its flat netlist in the
six comparisons at 800 ps. The spare build's models were at most 0.72 ps
optimistic (``mesh_in_data[70]`` hold at TT) and 4.70 ps pessimistic
(``apb_paddr[6]`` hold at SS), as the speed grade's, in 3,510 checks each.
The tile-number build's compared 3,526 checks each, with the eight index
bits timed, and were at most 0.80 ps optimistic (``m_idx_tready`` hold at
FF) and 4.70 ps pessimistic (``apb_paddr[6]``), with no fault. Both
abstracts passed ``check_abstract.py --supply-pins strict`` and
``compare_pins.py --supply`` against the regrid build, and the trial top
placed, supplied and routed each with every bar passed.

What was not run: a drop analysis with a bump plan, a merged GDS of a top,
an ATPG of the counter's faults, and a second ECO on the tile-number
build's remaining spares.
