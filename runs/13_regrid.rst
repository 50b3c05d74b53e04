.. ----------------------------------------------------------------------
.. 13_regrid.rst    Regular grid: estimate, regrid build and release 1.3
.. ----------------------------------------------------------------------

==========================================
Runs 30 to 34: regrid build, release 1.3
==========================================

The frozen, ECO and recovery builds share a grid whose M9 straps stand in
irregular pairs, with 26 full VDD straps against 28 VSS, and whose rails
beyond the last strap at each edge reach M9 through one via stack. The
regrid build lays out the recovery build's netlist again from its floorplan
with a regular grid (specification, sections 9.1 and 14). Runs 30 to 33
planned and built it in a working build folder, and run 34 is the release
run on a clean checkout.

1. Drop estimate of the plan (run 30)
=====================================

Run 30 is ``make grid-estimate`` at commit 963fa92, on the layout and cell
power of the recovery build's sign-off run of release 1.2 (run 28). It
solved the recovery placement once with its own grid and once with the
plan's grid drawn over the same cells. The first reproduced sign-off's
figures exactly.

.. code-block:: text

   build      rail   drop_mV  pct_run pct_spec  left_mV  instance   layer   x_um     y_um
   base       VDD     12.486  1.7837%  1.9819%    6.414  _29841_    M1    236.655   26.730
   new        VDD      8.150  1.1643%  1.2937%   10.750  _29969_    M1    236.817  122.850
   base       VSS      9.071  1.2959%  1.4398%    9.829  clkbuf_5_8__f_mesh_clk  M1  1.512  27.000
   new        VSS      6.725  0.9607%  1.0675%   12.175  clkbuf_5_8__f_mesh_clk  M1  1.512  27.000

A copy of the grid script with two cuts a via on the rail stacks, run in a
scratch folder and not committed, gave 6.03 mV on VDD in the same setup. Its
cut spacing was not judged, so the plan keeps one cut.

2. First layout (run 31)
========================

Run 31 is ``make regrid`` at commit f74eead. The whole layout took about
five minutes. The router left 46 violations, all on the supply nets: 19 V8
cut spacing, 6 V8 cut short, 7 M8 spacing and 14 M8 minimum step, at x 6.6,
110.6, 127.6 and 231.6 um.

.. code-block:: text

   route: 46 router violations
   route: slow       setup   120.7 ps  hold    16.6 ps
   route: fast       setup   269.0 ps  hold     5.3 ps

The four places are the M9 straps that overhang a macro's edge on its side
without pins. The macro grid's M8 straps ran to the far side of those straps,
over the rows, and their M8 to M9 cuts stood beside the rail stacks there.
The review of the plan (design review, R61 to R66) found the same, and that
the generator ran rails and stacks into the pin-escape keep-outs. The grid
script was changed in two ways. The macros get no M8 straps, and M2 to M8
are blocked over the keep-outs while the grid is drawn.

A third change, a placement blockage across the 0.48 um row between the
macro rows inside each escape strip, stopped in placement (DPL-0033),
because the end cells of that row stand under it. It was dropped. The first
form of the keep-out block also covered the rails along the macros' south
and north edges and left a VSS rail end 6.49 um from its stack, which the
grid check refused. The block now stops 0.1 um short of the keep-out's
ends.

3. Layout and sign-off (runs 32 and 33)
=======================================

Run 32 is ``make signoff-regrid`` at commit 33b283d (the scripts then in the
working tree). The layout had no router violation, and every sign-off check
passed except ``record``, since the sign-off record had no row for the
build. Run 33 repeated the sign-off run on the same layout with
``--record`` and gave SIGNOFF PASS; commit aca0cfa holds the row.

.. code-block:: text

   SIGNOFF PASS psd_top_regrid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   drop/VDD  1.0479 % (at most 3), 7.33 mV at _30040_ (236.655, 123.39)
   drop/VSS  0.95043 % (at most 3), 6.65 mV at _37330_ (1.296, 123.66)
   frozen    ports, pins, pin_order, outline: 0 changes

4. Release run (run 34)
=======================

Run 34 is release 1.3. It ran on a clean checkout of commit 3ac053f with an
empty build folder, on 15 cores, as the following steps, one after the
other. Each passed.

=====================================================  ============
Step                                                   Time
=====================================================  ============
make signoff SIGNOFF_FLAGS=--release                   65 min 7 s
make handoff                                           13 min 33 s
make handoff-trial                                     2 min 2 s
make handoff-trial-bad                                 1 min 8 s
make handoff-trial-layout-bad                          21 s
make handoff-trial-drivers                             16 s
make handoff-trial-loop                                4 s
make pictures trial-pictures                           52 s
make check-abstract                                    44 s
make check-grid check-grid-placed check-grid-bad       11 s
make grid-estimate                                     1 min 51 s
=====================================================  ============

The verdict lines read:

.. code-block:: text

   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_regrid: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four reports carry the release flag. The regrid build's report equals
run 33's in every figure and item but the bench's simulation time and the
report's own folder name, and its record check passed against the row of
commit aca0cfa.

4.1 The earlier builds
----------------------

The frozen, ECO and recovery builds of run 34 were compared file by file
with those of run 28 (release 1.2). ``1_synth.v``, ``6_route.odb`` and
``6_final.odb``, ``.def``, ``.v`` and ``.spef`` of the frozen and recovery
builds, and ``6_final.odb``, ``.def``, ``.v`` and ``.spef`` of the ECO
build, are equal. The GDS files are equal record by record with their dates
left out. Every sign-off figure of the three equals run 28's but the bench's
simulation time. Their hand-off views (LEF, models, constraint files,
netlists, the ECO list) are equal byte for byte, the SPEF and GDS files
equal without their dates, and their trial results (``timing.csv`` and the
trial layout's report) are equal to run 28's.

The regrid build's layout from HEAD at commit 71e9ca1, which adds the grid
script's spoiled cases, was built in the working folder and is equal to run
34's in its floorplan, placement, routed and final databases, DEF, netlist
and SPEF.

4.2 Before and after
--------------------

The following table compares the recovery build (run 28) with the regrid
build (run 34). Hold and standard cells come from ``scripts/check_hold.py``,
the grid figures from ``scripts/check_grid.py``, global route usage from the
router's congestion table, and the rest from sign-off.

==================================  ====================  ====================
Figure                              Recovery (run 28)     Regrid (run 34)
==================================  ====================  ====================
Full M9 straps, VDD and VSS         26 and 2 pieces, 28   47, 47
Rail stacks, VDD and VSS            4,331, 4,333          7,418, 7,572
Worst rail end beyond its stack     7.89 um, 7.90 um      4.82 um, 4.33 um
Drop VDD, worst point               12.49 mV, (236.655,   7.33 mV, (236.655,
                                    26.73)                123.39)
Drop VSS, worst point               9.07 mV, (1.512,      6.65 mV, (1.296,
                                    27.00)                123.66)
Left of 18.9 mV, VDD and VSS        6.41 mV, 9.83 mV      11.57 mV, 12.25 mV
Hold cells                          1,135 (3.0%)          1,662 (4.37%)
Setup WNS at SS, FF                 +121.9 ps, +270.8 ps  +119.8 ps, +269.2 ps
Hold WNS at SS, FF                  +19.2 ps, +3.4 ps     +19.0 ps, +4.4 ps
Standard cells                      37,568                38,028
Wire length                         653,862 um            661,423 um
Global route usage, overflow        19.99%, 0             20.56%, 0
Router violations                   0                     0
Rule check, stock markers           0, 45,366             0, 57,563
Power on the workload at TT         83.13 mW              83.24 mW
==================================  ====================  ====================

The stock markers are those of the rules that stock blocks break too, which
sign-off leaves unjudged; the denser stacks add to them.

4.3 Drop maps
-------------

``scripts/drop_map.py --stacks`` on the two sign-off runs gave the worst
points and stacks below.

.. code-block:: text

   build      rail   drop_mV  pct_run pct_spec  left_mV  instance   layer   x_um     y_um
   recovery   VDD     12.486  1.7837%  1.9819%    6.414  _29841_    M1    236.655   26.730
   regrid     VDD      7.335  1.0479%  1.1643%   11.565  _30040_    M1    236.655  123.390
   recovery   VSS      9.071  1.2959%  1.4398%    9.829  clkbuf_5_8__f_mesh_clk  M1  1.512  27.000
   regrid     VSS      6.653  0.9504%  1.0560%   12.247  _37330_    M1      1.296  123.660

   regrid VDD: 7418 stacks, median 2.5 uA, cuts V2 to V8 80.7 ohm a stack
     233.703,123.390    73.3 uA   5.92 mV   serves 5.65 um
     233.703,26.730     62.9 uA   5.07 mV   serves 5.58 um
   regrid VSS: 7572 stacks, median 2.5 uA, cuts V2 to V8 80.7 ohm a stack
     231.327,123.120    60.1 uA   4.85 mV   serves 5.08 um
     4.560,123.660      57.2 uA   4.62 mV   serves 5.92 um

The east VDD stack of the recovery build carried 105.8 uA (8.54 mV in its
cuts); the largest of the regrid build carries 73.3 uA. By 10 um bin, the
VDD drop fell most at the east edge and in channel B (by up to 7.5 mV) and
rose by up to 1.3 mV in the strip beside the list macros, where the VDD
stack moved from x 111.15 to 112.92 um. The VSS drop rose by up to 1.0 mV
in the west mesh column.

4.4 Worst paths
---------------

The worst paths of sign-off's reports, by slack:

==================  =====================================================  ======================================================
Check               Recovery (run 28)                                      Regrid (run 34)
==================  =====================================================  ======================================================
setup, func SS      +121.9 ps, m_idx_tready to u_index.fifo_count_q[2]     +119.8 ps, the same path
setup, func FF      +270.8 ps, u_mesh.east_stage_q[250] to mesh_out_data   +269.2 ps, u_mesh.east_stage_q[265] to mesh_out_data
hold, func SS       +19.2 ps, s_pil_tlast to u_ingress slot 0 last         +19.0 ps, u_bank1.s2_data[179] to s3_data[179]
hold, FF            +3.4 ps, m_bev_tready to u_pool.tile_event             +4.4 ps, u_bank1.s2_data[144] to s3_data[144]
==================  =====================================================  ======================================================

The setup path at SS is the same and 2.1 ps shorter of slack; the worst
hold moved from a port into a bank's datapath register pair, 1.0 ps better.

5. Views and trial
==================

The regrid build's views were written and read back like the others':

.. code-block:: text

   handoff: VDD strap shapes  M8 11058  M9   47, 1.200 um wide, y 1.071 to 147.73
   handoff: VSS strap shapes  M8 11212  M9   47, 1.200 um wide, y 1.04 to 147.699
   handoff: psd_top.lef                1262649 bytes   1772 signal pins  VDD VSS

All 18 comparisons of its models with flat timing met the bars, with 3,510
checks each and 34 without timing by rule. The worst differences were
+0.62 ps optimistic (``s_pil_tvalid`` and ``scan_in[0]`` hold, TT) and -2.18
ps pessimistic (``apb_paddr[5]`` hold, SS). Over the four builds they stay
+0.66 ps and -3.19 ps, both of the recovery build. In every flat session the
block's exceptions applied and no path inside it missed; the worst hold
inside the block at FF was 4.41 ps. The table gives the regrid build's rows;
the other builds' rows equal run 28's (runs/12_release.rst).

======  =====  ======  =========  ====  ==========  ======================  ===========  =======================
Build   Mode   Corner  Interface  Pins  Optimistic  Pin                     Pessimistic  Pin
======  =====  ======  =========  ====  ==========  ======================  ===========  =======================
regrid  func   SS      apb        79    +0.50       apb_prdata[19] hold     -2.18        apb_paddr[5] hold
regrid  func   SS      egress     288   +0.48       m_bev_tready hold       -0.54        m_bev_tdata[46] hold
regrid  func   SS      ingress    284   +0.51       s_pil_tvalid hold       -0.35        s_pil_tready hold
regrid  func   SS      mesh       1088  +0.39       mesh_in_ctrl[27] hold   -0.43        mesh_out_data[345] hold
regrid  func   SS      scan       16    +0.51       scan_in[0] hold         -0.47        scan_out[4] hold
regrid  func   TT      apb        79    +0.24       apb_prdata[4] hold      -0.36        apb_paddr[4] hold
regrid  func   TT      egress     288   +0.59       m_bev_tready hold       -0.80        m_bev_tdata[173] hold
regrid  func   TT      ingress    284   +0.62       s_pil_tvalid hold       -0.81        s_pil_tready hold
regrid  func   TT      mesh       1088  +0.38       mesh_in_data[376] hold  -0.28        mesh_out_data[181] hold
regrid  func   TT      scan       16    +0.62       scan_in[0] hold         -0.79        scan_out[2] hold
regrid  func   FF      apb        79    +0.13       apb_psel hold           -1.71        apb_paddr[5] hold
regrid  func   FF      egress     288   +0.58       m_bev_tready hold       -0.80        m_bev_tdata[40] hold
regrid  func   FF      ingress    284   +0.61       s_pil_tvalid hold       -0.67        s_pil_tready hold
regrid  func   FF      mesh       1088  +0.41       mesh_in_ctrl[28] hold   -0.34        mesh_out_data[107] hold
regrid  func   FF      scan       16    +0.61       scan_in[0] hold         -0.77        scan_out[0] hold
regrid  shift  SS      apb        79    +0.50       apb_prdata[19] hold     -2.18        apb_paddr[5] hold
regrid  shift  SS      egress     288   +0.48       m_bev_tready hold       -0.54        m_bev_tdata[46] hold
regrid  shift  SS      ingress    284   +0.51       s_pil_tvalid hold       -0.35        s_pil_tready hold
regrid  shift  SS      mesh       1088  +0.39       mesh_in_ctrl[27] hold   -0.43        mesh_out_data[345] hold
regrid  shift  SS      scan       16    +0.51       scan_in[0] hold         -0.47        scan_out[4] hold
regrid  shift  TT      apb        79    +0.24       apb_prdata[4] hold      -0.36        apb_paddr[4] hold
regrid  shift  TT      egress     288   +0.59       m_bev_tready hold       -0.80        m_bev_tdata[173] hold
regrid  shift  TT      ingress    284   +0.62       s_pil_tvalid hold       -0.81        s_pil_tready hold
regrid  shift  TT      mesh       1088  +0.38       mesh_in_data[376] hold  -0.28        mesh_out_data[181] hold
regrid  shift  TT      scan       16    +0.62       scan_in[0] hold         -0.79        scan_out[2] hold
regrid  shift  FF      apb        79    +0.13       apb_psel hold           -1.71        apb_paddr[5] hold
regrid  shift  FF      egress     288   +0.58       m_bev_tready hold       -0.80        m_bev_tdata[40] hold
regrid  shift  FF      ingress    284   +0.61       s_pil_tvalid hold       -0.67        s_pil_tready hold
regrid  shift  FF      mesh       1088  +0.41       mesh_in_ctrl[28] hold   -0.34        mesh_out_data[107] hold
regrid  shift  FF      scan       16    +0.61       scan_in[0] hold         -0.77        scan_out[0] hold
======  =====  ======  =========  ====  ==========  ======================  ===========  =======================

The abstract check of the regrid build, with its supply pins held as the
signal pins are:

.. code-block:: text

   supply   strict, held by pin shapes alone as signal pins are
   layer    pins   rects   exact  within  shapes  labels  checked on
   M4        545     545     545       0     545     545  40/251 pin, 40/2 label
   M5        348     348     348       0     348     348  50/251 pin, 50/2 label
   M6        544     544     544       0     544     544  60/251 pin, 60/2 label
   M7        335     335     335       0     335     335  70/251 pin, 70/2 label
   M9          2      94      94       0      94       2  90/251 pin, 90/2 label
   compare_pins: FIGURE signal_pins_compared 1772, signal_rects_compared 1772, differences 0

The trial top of the regrid build, supplied as one regular pattern, passed
every bar:

.. code-block:: text

   trial: pattern     regular supply grid from 94 M9 pin shapes, each 1.2 um wide: 47 VDD ...
   trial: VDD         PASS  ... 1 piece of 474 shapes and vias and joins block M9 pin shapes 47 of 47
   trial: VSS         PASS  ... 1 piece of 474 shapes and vias and joins block M9 pin shapes 47 of 47
   trial: every bar passed

Each of the seven faults failed its own bar on the regrid build's top as on
the recovery build's. The picture of the routed regrid build is
``runs/regrid_routed.png`` and that of its trial top
``runs/regrid_trial_top.png``, where the top's straps continue the block's
pattern across the margins.

6. Checks on bad inputs
=======================

In run 34, ``make check-grid-bad`` refused the recovery build's placed
layout (26 VDD against 28 VSS full straps, 56 shapes off the plan, 1,438
rail ends beyond the reach) and every spoiled grid case, and ``make
check-abstract`` refused, in strict mode, the recovery abstract with its M8
supply pins and copies without one M9 strap, while the pin comparison
refused a pin moved, missing, doubled or turned round. The CI run of the
final commit (``make ci``, which includes ``make checks-bad``) also stops the
grid script on a strap left out and on an extra narrow VDD shape (``make
check-grid-script-bad``), and refuses a moved macro and a moved pin under
``check_dropin.py --own-grid``.

7. Not checked
==============

The top's drop with feeds at only some of the block's M9 straps, stacks of
two cuts in a layout, and the cause of the regrid build's rise in hold cells
were not examined. The two-cut figure of section 1 comes from a scratch copy
of the grid script.
