.. ----------------------------------------------------------------------
.. 16_capture.rst    Scan capture mode in every build
.. ----------------------------------------------------------------------

==================================================
Runs 47 to 50: scan capture mode in every build
==================================================

Release 1.5 held ``scan_en`` and ``test_mode`` by case analysis in both of
its modes, so the switch of ``scan_en`` between shift and capture was timed
nowhere. The capture mode (specification, section 17) is the shift mode's
constraints with ``scan_en`` freed. Run 47 timed it on the layouts of
release 1.5, run 48 laid out the scan enable stage of every build and
signed off all seven in a working build folder, and run 49 is the load,
capture and unload simulation of the four builds that a top takes. Run
50 made all of it again on a clean checkout of commit 9de7f4e with the
release bars; it is release 1.6.

1. Capture mode on the release 1.5 layouts (run 47)
===================================================

Run 47 is ``signoff run --only timing,crossings`` (regrid build) and
``--only slack,electrical,crossings`` (speed grade), each with its own
``--out``, on the layouts of run 46 with the capture mode added. Both
missed hold on the paths from ``scan_en``:

.. code-block:: text

   regrid   fail hold/capture/SS: -0.1978 ns, scan_en to u_core_rst_sync.first_q$_DFF_P_/SE;
                 967 of 29539 endpoints miss
            fail hold/capture/FF: -0.11826 ns, ...; 1056 of 29539 endpoints miss
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   speed    fail hold/capture/SS: -0.080563 ns, scan_en to u_pool.level_data_q[152]$_DFF_P_/SE;
   grade         334 of 29539 endpoints miss
            fail hold/capture/FF: -0.055916 ns, ...; 364 of 29539 endpoints miss

Every missing path starts at ``scan_en`` with the input delay on
``apb_pclk`` and ends at the SE pin of a core or mesh flop. The constraints
let ``scan_en`` move at the APB domain's mean arrival (58 ps at SS in the
regrid build), while core flops clock at about 243 ps, and the pin drove
one SE pin directly and the tree's two roots through one long wire. The
speed grade gave its ports delay cells as buffers (specification, section
15.5), so its pin had a buffer and its misses were smaller. Setup had over
3 ns to spare on every ``scan_en`` path. The crossings check also asked for
an entry for the bypassed resets in capture, which now stands in every
configuration (scheme ``other``, capture mode only).

Timing both resets as synchronous inputs in capture, with their exceptions
removed, was tried on the regrid layout in the router's timer: hold then
misses at the first stages of both synchronizers (-9.2 ps at SS and
-8.2 ps at FF at ``u_core_rst_sync.first_q``, -3.1 ps at FF at
``u_apb_rst_sync.first_q``), so the resets stay static in capture (review
R83).

The synthesized netlists of the frozen build, the speed grade and both
tile-number syntheses were made again from the restructured functional
constraints and are equal byte for byte to those of run 46, and the
hand-off step wrote the speed grade's functional and shift constraints and
models at SS from the old and the new files on one layout, byte for byte
equal.

2. Scan enable stage (run 48)
=============================

Run 48 is ``flow/scan_enable.tcl`` after the last stage of each build,
with the scripts and sign-off settings of commit 9607268, then ``make
signoff-NAME SIGNOFF_FLAGS=--record`` for each of the seven builds, one at
a time, and ``make handoff``. The spare build's run of ``make
signoff-spare`` also ran ``make check-masks-spare``, added in commit
d326ecc. The stage's own extraction gave the figures
of the following table, in ps.

===========  =================  ========  ===============  ==================
Build        Start hold SS, FF  Cells     End hold SS, FF  End setup SS, FF
===========  =================  ========  ===============  ==================
frozen       -199.5, -117.3     3 new     +68.0, +18.2     +2,991.6, +3,756.6
ECO          +72.7, +20.0       none      +72.7, +20.0     +2,959.6, +3,741.6
recovery     -188.7, -114.4     3 new     +74.9, +20.8     +3,016.9, +3,755.9
regrid       -195.5, -116.2     3 new     +70.2, +20.0     +3,004.8, +3,751.4
speed grade  -74.5, -51.4       2 new     +114.7, +39.4    +2,798.6, +3,676.9
spare        -77.0, -55.1       2 spares  +108.1, +33.3    +2,799.7, +3,676.0
===========  =================  ========  ===============  ==================

The ECO build starts from the frozen build's final database and found the
pin buffered. The tile-number ECO starts from the spare build's and runs
no such stage. Each new-cell stage cleared 262 to 280 fill and decap cells
within 6 um of the pin, placed the delay cells, filled the gaps again with
decap and filler cells and routed with no violation. In the spare build
the stage took ``spare_index_HB4xp67_7`` and ``_6``, 0.3 um and 0.7 um from
the pin, and kept every cell's master, place and orientation. The
comparison of its masks before and after the stage (``make
check-masks-spare``) found only metal changed:

.. code-block:: text

   compare_masks: build/psd_top_spare/6_final.gds against build/psd_top_spare/6_finish.gds, 48 layers
   FIGURE base_layers_differing 0
   compare_masks: PASS, metal only (M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6)

3. Sign-off (run 48)
====================

Each build was signed off by ``make signoff-NAME SIGNOFF_FLAGS=--record``
in turn, which also ran the project's checks of that build and wrote its
row of ``runs/signoff.csv``. Every run ended as SIGNOFF PASS with the
record check not applicable, as sign-off makes a recording run apart from
the release bars:

.. code-block:: text

   SIGNOFF PASS psd_top_regrid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first attempt with ``--release --record`` stopped at once, since sign-off
refuses to record in a release run. The worst slack of each build is given
in the following table, in ps, with the run's wall time while other work
shared the machine.

===========  ===============  ====================  ===================  ======================  =======
Build        Verdict, passed  Capture setup SS, FF  Capture hold SS, FF  Func setup SS, hold FF  Seconds
===========  ===============  ====================  ===================  ======================  =======
frozen       PASS, 29         +3,017.4, +3,764.6    +17.3, +4.0          +164.3, +4.0            997
ECO          PASS, 29         +2,985.8, +3,750.4    +16.9, +5.4          +158.3, +5.4            946
recovery     PASS, 29         +3,035.9, +3,760.8    +19.2, +3.4          +121.9, +3.4            968
regrid       PASS, 29         +3,039.3, +3,764.7    +19.0, +4.4          +119.8, +4.4            1,264
speed grade  PASS, 29         +2,835.9, +3,693.8    +20.4, +5.8          +62.0, +5.8             1,098
spare        PASS, 29         +2,843.6, +3,696.4    +19.1, +5.3          +97.0, +5.3             1,107
tile number  PASS, 29         +2,841.2, +3,696.9    +19.1, +6.2          +57.8, +6.2             1,435
===========  ===============  ====================  ===================  ======================  =======

Capture setup is set by ``scan_en`` in every build, and capture hold by the
same paths as in the other two modes. The functional figures of the
frozen, recovery and regrid builds and the speed grade equal release
1.5's; the spare build's setup rose 0.6 ps and the tile-number build's
hold at FF 0.5 ps, since their routing changed near the index cluster.

4. Scan enable network (run 48)
===============================

The hand-off's capture steps trace the ``scan_en`` tree and time it at
each corner; specification section 17.4 gives the figures of every build.
In every build the tree reaches the SE pins of the 9,098 scan flops (9,106
in the tile-number build) and of the 33 clock gates. The worst hold slack
on a ``scan_en`` path is 14.8 ps at FF in the regrid build, at the SE pin
of ``u_core_rst_sync.first_q`` with the input delay on ``apb_pclk``, and
the slowest edge at an SE pin is 290 ps (ECO build, SS), under the cells'
320 ps. Every capture model and capture constraint file of every build
passed the view check. The trial top (``make handoff-trial``, with
``scan_en`` free and timed from the top's test controller in capture,
``tests/cases/timing/psd_wrap.capture.sdc``) compared the models of all
three modes with flat timing at every corner on the views of run 48, at
commit 7e28102: 63 comparisons with 0 faults, 21 of them in capture with
3,512 checks each (3,528 in the tile-number build). In capture the model
less flat runs from -4.70 ps to +0.80 ps over every pin, and on
``scan_en`` itself the models read within 0.6 ps of flat timing.

5. Load, capture and unload (run 49)
====================================

Run 49 is ``make scan-capture scan-capture-bad`` on the final netlists of
run 48 for the regrid, speed grade, spare and tile-number builds (seed 1,
24 patterns, two simulator shards). Specification section 17.5 gives the
table. Every build passed with no mismatch and no unknown expected bit in
218,352 compared bits (218,544 in the tile-number build), and each bad
input failed for its own reason: the map with two positions of chain 3
exchanged gave 42 map faults (48 in the tile-number build) in chain 3 and
none elsewhere, and ``scan_en`` falling 1 ns after the capture edge gave
36,363 to 36,483 mismatches, each pulsed chain coming out shifted by one
position. A whole run took 6 to 11 s of simulation after compiling, about
25 s with the bad inputs.

6. Release 1.6 (run 50)
=======================

Run 50 is the release run on a clean checkout of commit 9de7f4e with an
empty build folder, the steps one after another (the layout stages at a
pinned 8 threads, the hand-off at 4), each of which ended with status 0:

==========================================================  =======
Step                                                        Seconds
==========================================================  =======
``make signoff SIGNOFF_FLAGS=--release``                    8,314
``make handoff``                                            1,807
``make handoff-trial``                                      240
``make handoff-trial-bad``                                  164
``make handoff-check-bad``                                  0
``make handoff-trial-layout-bad``                           18
``make handoff-trial-drivers``                              15
``make handoff-trial-loop``                                 4
``make pictures trial-pictures``                            70
``make check-abstract``                                     46
grid checks (regrid, speed grade, spare, bad cases)         20
``make fast-paths``                                         5
``make fast-start``                                         756
``make grid-estimate``                                      94
``make tile-bench tile-mutants``                            7
==========================================================  =======

``make signoff`` built all seven layouts from synthesis, ran the
project's checks of each build, the load, capture and unload runs of the
regrid, speed grade, spare and tile-number builds with their bad inputs,
and sign-off with the release bars, one build at a time:

.. code-block:: text

   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_regrid: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_tile_number: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check, not applicable in run 48, passed in each build against
``runs/signoff.csv``. The outputs were compared file by file (``cmp``;
GDS record by record with the date records blanked):

* Against run 46 (release 1.5): the synthesized netlists of every build
  that synthesizes (the ECO build does not), and the tree and routed
  databases of the frozen, recovery and regrid builds, the speed grade
  and the spare build, are equal byte for byte. The finished layouts
  ahead of the scan enable stage (``6_finish`` database, DEF, netlist and
  SPEF) of those five builds are equal byte for byte to run 46's final
  ones. The ECO and tile-number builds' ``6_finish`` files differ from
  run 46's final ones, since they start from the frozen and spare
  builds' final databases, which now hold the scan enable cells.
* Against run 48 (working folder): the final database, DEF, netlist and
  SPEF of all seven builds are equal byte for byte, the GDS files equal
  but for their dates, and every hand-off view of every build is equal
  (SPEF without its date line, GDS without dates), capture files
  included. Every sign-off figure equals run 48's but the bench's
  simulation time, so the tables of sections 3 and 4 and of the
  specification, section 17.4, stand for run 50. The LEF abstracts are
  equal to run 46's; the other views differ from run 46's through the
  scan enable stage (for example the regrid build's mean ``core_clk``
  arrival at SS moved from 242.41 to 242.45 ps, and every port delay of
  its standalone constraints with it).

Capture-mode timing and the ``scan_en`` network of run 50 are given in
the following table, in ps, from sign-off (capture setup and hold, the
worst of all endpoints in the mode) and from the hand-off's trace of the
``scan_en`` tree (the rest). Cells counts the tree's buffers and
inverters with its HB4xp67 delay cells in parentheses; latency is to the
latest SE pin; setup and hold are the worst ``scan_en`` paths; settle and
hold are the window at the pin, the larger of SS and FF (specification,
section 17.4).

===========  ====================  ===================  =====  =======  ==============  ============  ========  =============  =============
Build        Capture setup SS, FF  Capture hold SS, FF  Loads  Cells    Latency SS, FF  Slew SS, FF   Setup SS  Hold SS, FF    Settle, hold
===========  ====================  ===================  =====  =======  ==============  ============  ========  =============  =============
frozen       +3,017.4, +3,764.6    +17.3, +4.0          9,131  406 (3)  1,613.4, 887.9  274.2, 223.6  +3,017.1  +64.8, +16.6   1,741.2, 25.8
ECO          +2,985.8, +3,750.4    +16.9, +5.4          9,131  406 (3)  1,643.0, 901.4  289.8, 227.5  +2,987.3  +69.0, +18.2   1,769.3, 23.9
recovery     +3,035.9, +3,760.8    +19.2, +3.4          9,131  433 (3)  1,599.4, 887.6  289.1, 243.3  +3,034.2  +73.1, +18.9   1,725.8, 22.4
regrid       +3,039.3, +3,764.7    +19.0, +4.4          9,131  433 (3)  1,598.0, 886.9  266.1, 222.8  +3,037.7  +60.3, +14.8   1,719.9, 28.1
speed grade  +2,835.9, +3,693.8    +20.4, +5.8          9,131  289 (2)  1,794.3, 961.5  260.0, 230.2  +2,836.4  +104.6, +33.3  1,892.2, 24.3
spare        +2,843.6, +3,696.4    +19.1, +5.3          9,131  294 (2)  1,786.4, 958.6  262.5, 255.2  +2,843.6  +96.7, +27.5   1,883.6, 30.7
tile number  +2,841.2, +3,696.9    +19.1, +6.2          9,139  294 (2)  1,788.2, 959.3  262.5, 255.2  +2,841.7  +99.4, +28.5   1,885.4, 28.5
===========  ====================  ===================  =====  =======  ==============  ============  ========  =============  =============

Capture hold in the mode as a whole is set by the same internal paths as
in the functional and shift modes; the worst ``scan_en`` hold path is
14.8 ps at FF in the regrid build, at the SE pin of
``u_core_rst_sync.first_q`` with the input delay on ``apb_pclk``, and the
slowest edge at an SE pin is 289.8 ps (ECO build, SS), under the cells'
320 ps.

Load, capture and unload, inside ``make signoff`` (seed 1, 24 patterns, 8
per domain):

===========  =============  ==========  =======  ===================  =======================
Build        Bits compared  Mismatches  Unknown  Chain order swapped  ``scan_en`` late
===========  =============  ==========  =======  ===================  =======================
regrid       218,352        0           0        FAIL, 42 map faults  FAIL, 36,363 mismatches
speed grade  218,352        0           0        FAIL, 42 map faults  FAIL, 36,483 mismatches
spare        218,352        0           0        FAIL, 42 map faults  FAIL, 36,483 mismatches
tile number  218,544        0           0        FAIL, 48 map faults  FAIL, 36,378 mismatches
===========  =============  ==========  =======  ===================  =======================

Each good run reported ``CAPTURE PASS`` and each bad input ``CAPTURE
FAIL`` for its own reason (map faults in chain 3 only; mismatches with
the pulsed chains shifted by one). The logs of the good runs equal run
49's but for their run times.

The trial top (``make handoff-trial``) compared the models of all seven
builds with flat timing in the three modes at SS, TT and FF: 63
comparisons, 0 faults, 21 of them in capture. Its spoiled cases, the view
step's bad inputs and the layout trial's bad cases failed as each is meant
to, and the driver sweep and the loop check passed. The path classes of
the speed grade and of its starting point, the drop estimate and the grid
checks printed the same lines as in run 46, and the tile-number bench
passed with 0 of its 7 counter mutants surviving.

7. What was not run
===================

* The simulation has no cell delays, so it checks the scan function, not
  its timing, and its 24 random patterns give no fault coverage.
