.. ----------------------------------------------------------------------
.. 11_release.rst    Release run of the three builds
.. ----------------------------------------------------------------------

==========================
Run 26: release 1.1
==========================

Run 26 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 7bb7280, with an empty build folder, followed by ``make handoff`` and
``make pictures``. It synthesized the frozen RTL, built the frozen build to
GDS, generated the kit update, ran the ECO on the routed frozen database,
built the recovery build, ran the project's own checks on each and the whole
sign-off run of each, one after the other. The signing off took 33 min 31 s
on 15 cores, the hand-off of the three builds 1 min 10 s and the pictures
33 s. The verdict lines read:

.. code-block:: text

   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three reports carry the release flag. The worst slack of each build
reads:

.. code-block:: text

   psd_top            setup/func/SS  0.16427 ns, m_bev_tready to u_pool.u_out_gate.u_cell/ENA
   psd_top            hold/func/FF   0.003957 ns, u_ingress.g_slot[1].user_q[1]/QN to u_occupancy.occupied_q[192]/SI
   psd_top_eco        setup/func/SS  0.15834 ns, m_bev_tready to u_pool.u_out_gate.u_cell/ENA
   psd_top_eco        hold/func/FF   0.005367 ns, u_bank1.s2_data[235]/QN to u_bank1.s3_data[235]/SI
   psd_top_recovery   setup/func/SS  0.12193 ns, m_idx_tready to u_index.fifo_count_q[2]/D
   psd_top_recovery   hold/func/FF   0.003423 ns, m_bev_tready to u_pool.tile_event/D

Every figure of the three reports equals that of run 13 (frozen and ECO
builds) and run 25 (recovery build), except the bench's simulation time.

The frozen and ECO builds are those of release 1.0. A clean build of commit
393f586 (``make eco`` in a second checkout) and the builds of this run were
compared file by file: ``1_synth.v``, ``6_route.odb`` and the frozen build's
``6_final.odb``, ``.def``, ``.v`` and ``.spef`` are equal, and so are the ECO
build's ``6_final.odb``, ``.def``, ``.v`` and ``.spef``. The two GDS files of
the frozen build differ in 716 bytes, all in the dates that the library and
structure headers carry; read record by record with those dates left out,
they are equal.

The hand-off wrote and read back every view of the three builds. The
abstracts of the three builds are equal byte for byte, so the recovery build
fits the ECO build's abstract unchanged. The check step reported for the
recovery build:

.. code-block:: text

   handoff: psd_top.lef        880610 bytes   1772 signal pins  VDD VSS
   handoff: psd_top.func.sdc     9895 bytes  read back at SS and FF without warnings
   handoff: psd_top.shift.sdc    9783 bytes  read back at SS and FF without warnings
   handoff: psd_top_SS.lib    4812711 bytes   1772 pins   3524 arcs
   handoff: psd_top_TT.lib    5016740 bytes   1772 pins   3524 arcs
   handoff: psd_top_FF.lib    4810811 bytes   1772 pins   3524 arcs
