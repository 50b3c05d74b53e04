.. ----------------------------------------------------------------------
.. 09_release.rst    Record and release runs of both builds
.. ----------------------------------------------------------------------

========================================
Runs 12 and 13: record and release 1.0
========================================

Run 12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 47017d1, with an empty build folder. It synthesized the frozen RTL,
built the frozen layout to GDS, generated the kit update, ran the ECO on the
routed frozen database, ran the project's own checks on both builds and the
whole sign-off run of each, in 27 min 3 s on 15 cores. Both gave SIGNOFF
PASS, and the sign-off command wrote the ECO's rows of runs/signoff.csv,
which were committed as commit 393f586. The frozen rows came out unchanged.

Run 13 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 393f586, followed by ``make handoff`` and ``make pictures``. The
signing off took 22 min 55 s and the hand-off of both builds 59 s. The
verdict lines read:

.. code-block:: text

   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry the release flag. The kit has no antenna rules, no view
is committed for rebuilding, psd_top is the only level, and no fault of the
project's own is listed. The worst items of the ECO's report read:

.. code-block:: text

   frozen   ports, logic, clock_tree, placement, pins, pin_order, outline, layer/M8, layer/M9, layer/V8: 0 changes
   goals    eco_changed_pct 0.0046065 (at most 10)
   slack    setup/func/SS         0.15834 ns, m_bev_tready to u_pool.u_out_gate.u_cell/ENA
   slack    output_setup/func/SS  0.13742 ns, u_mesh.east_stage_q[234]/QN to mesh_out_data[234]
   slack    hold/func/FF          0.005367 ns, u_bank1.s2_data[235]/QN to u_bank1.s3_data[235]/SI
   ir       drop/VDD              1.4381 % (at most 3), 10.1 mV
   ir       drop/VSS              1.3204 % (at most 3), 9.24 mV
   clocks   slew/func/TT          32.038 ps (at most 60); 0 of 9098 pins over
   record   every figure within its band of runs/signoff.csv

The frozen build's items equal those of run 07, because the rebuilt
database is the same (run 08). The project's own checks passed on both
builds: on the frozen build the floorplan, cell, mesh, scan shift,
four-state and unit-bench checks, and on the ECO build the change count
(2 of 43,417 standard cells, no banned instance, macros, pins, rows and
supply wiring unchanged), the kit-update check, and the cell, mesh, scan
shift and four-state checks on its netlist. The hand-off check read back
every view of both builds, and the ECO's views carry its change count.

The figures are estimates where they rest on the SRAM macros, whose timing
views are typical only, and the drop is that of the block alone with the
supply fed over all M9 straps.
