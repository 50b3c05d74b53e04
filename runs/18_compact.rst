.. ----------------------------------------------------------------------
.. 18_compact.rst    Area recovery in the compact build
.. ----------------------------------------------------------------------

===================================================
Runs 66 to 73: area recovery in the compact build
===================================================

The compact build (specification, section 19) lays the low-power netlist
out in an outline of at most 31,500 um², 11 % below the outline fixed at
RTL freeze, with every other target unchanged. Run 66 built release 1.7
again on this machine, run 67 judged three floorplans at placement and
global route, run 68 laid the chosen one out and signed it off in a
working build folder, run 69 recorded it and wrote its views, run 70 is
the proof of the low-power gates read as enables, run 71 the CI
rehearsal, and runs 72 and 73 are release 1.8 on a clean checkout.
Layout stages ran at 8 threads and the hand-off at 4.

1. Release 1.7 on this machine (run 66)
=======================================

The artefacts of run 63 were not kept on this machine. Release 1.7 was
therefore built again from a clean checkout of commit 32d50b0 with an
empty build folder (``make -j2 handoff``, 1,364 s): the eight layouts,
their GDS, sign-off's parasitics and the views. Its 63 layout files
(synthesized netlists, tree, routed, finished and final databases,
finished and final DEF, netlists and SPEF) and 178 view files are the
reference against which release 1.8's eight earlier builds are compared
in section 7. The low-power build's placement of this run gives the
figures of specification, section 19.1. Its global route
(``flow/grt.tcl`` on its ``3_place.odb``, as ``make lowpower-grt`` runs
it) left no overflow, used 18.8 % of the routing resource, and found
2.6 % of the die's routing cells fuller than detailed routing can fill,
the fullest at the east fence's south end, with a worst setup slack of
+22.5 ps at SS.

A clean clone of a later commit with run 66's build folder copied beside
it then remade the regrid and low-power stages whose scripts had changed
(the grid script now takes a plan file, the tree stage an optional bound
on the scan enable tree) and gave all 63 files equal byte for byte.

2. Floorplans at placement and global route (run 67)
====================================================

Each floorplan was judged by ``make compact-grt`` (floorplan, placement
and ``flow/grt.tcl``) and read by its congestion report, its overflow
file, ``scripts/floorplan_figures.py`` and the placed picture. The outline
was the same in all three, 224.208 by 140.130 um.

===  ========================================  ========  ========  ================  ============
No.  Floorplan                                 Overflow  WNS, GRT  Tightest gcells   Grid check
===  ========================================  ========  ========  ================  ============
1    fences 4.536 um, center 13.298 um,        151       +22.4 ps  132 %, x 218.9    not run
     channels 33.332 um                        (M4 98,
                                               M6 46,
                                               M2 7)
2    fences 5.130 um, channels 32.738 um,      0         +34.5 ps  116 %, x 220.0    FAIL, 1 rail
     first M9 strap at 2.484 um
3    as 2, gap row cut across the center,      0         +53.2 ps  117 %, x 221.2    PASS
     scan pins in the released order
===  ========================================  ========  ========  ================  ============

Floorplan 1 first stopped in the grid script: with the regrid build's
first strap (2.04 um) the east fence's VDD strap stood over the bank
macro's edge, and the generator drew a stray M9 piece of 74 nm at
x = 222.96 um to reach the rails between the macro rows. A first strap at
2.484 um puts a strap of each net wholly inside both fences and drew the
plan exactly. Global route then left 151 overflowing cells, all in the
column of routing cells from x = 218.31 to 218.88 um, each a horizontal
overflow of a capacity of 5 tracks against a use of 7 or 8, among mesh
output and span nets.

That cell holds the east bank macro's edge (218.578 um), whose
obstruction takes M1 to M4 in half of it, and the stack column of the
VDD strap at 219.204 um, which interrupts M6; the mesh span enters the
fence through it. At the west fence the macro covers only 15 % of the
cell at its edge. Floorplan 2 widens both fences to 5.13 um, so that the
stack columns stand at least 0.6 um, one routing cell, inside them, which
left no overflow. Its grid check failed on one rail:

.. code-block:: text

   grid: VDD M1 rail at y 71.010 um, x 105.678 to 118.530 um: its east end lies 5.166 um from the stack at x 113.364 um, beyond the reach of 5.040 um

That rail runs in the gap between the macro rows across the center
column, where the bank macros on either side keep the stack of the next
VDD strap off it. Floorplan 3 cuts and blocks that row sliver, and places
the scan pins of core chains 0 to 5 where the frozen outline had them,
carried over stretch by stretch, after the pin comparison found four of
them moved past APB and egress pins on the north edge. Floorplan 3 is
the build's. Its figures by region and its vertical track use are in the
specification, sections 19.3 and 19.4.

3. Layout and the scan enable tree (run 68)
===========================================

``make compact`` laid floorplan 3 out with the low-power build's stages.
The first layout met every timing target at the tree, route and finish
stages (setup +110.9 ps at SS after global-route repair), but its scan
enable stage needed five delay cells and ended with a ``scan_en`` setup
slack in the capture mode of 2,405.7 ps at SS, against 2,941.9 ps in
the low-power build:

.. code-block:: text

   final: scan_en slow setup   2405.7 ps  hold   111.6 ps
   final: scan_en fast setup   3405.7 ps  hold    49.0 ps

Its worst path to ``u_apb_rst_sync.first_q`` ran through 21 buffers that
zig-zag through channel A's north end, and loads in the center column
sat up to 31 cells deep, since the center holds no rows beside the list
macros for the tree's buffers. A top would have had to settle ``scan_en``
about 2.3 ns before the capture edge. The tree stage of this build now
times the pin alone to every SE pin against 1,100 ps and repairs the tree
to it (``SCAN_ENABLE_BUDGET`` in ``flow/cts_recovery.tcl``):

.. code-block:: text

   before  u_mesh.west_stage_q[227]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1049.57 1698.56 -648.99 (VIOLATED)
   after   u_bank0.s1_data[134]$_DFF_P_/SE (SDFHx2_ASAP7_75t_L)     1042.29 1125.13  -82.83 (VIOLATED)
   final: scan_en slow setup   3401.4 ps  hold    70.3 ps
   final: scan_en fast setup   3956.9 ps  hold    27.6 ps

The scan enable stage then needed two delay cells, and the whole
sign-off run of this layout (run 68) passed every check but the record
row, which did not exist yet (SIGNOFF FAIL, 29 passed; failed: record).
The review of the plan (design review, section 12) then found that this
first form of the step ran a repair of the whole design with the scan
enable's hold uncut, which put 120 hold buffers into the tree, resized
4,296 cells (1,571 of them to another threshold voltage, SLVT from 0.52
to 2.57 %) and still ended 82.8 ps over the bound without stopping (R97).
The step now cuts the scan enable's hold, holds every cell and net but
the tree's own, and stops on a miss:

.. code-block:: text

   cts: scan enable tree 313 cells, 39541 cells held, slack -649.0 ps before repair
   cts: scan enable tree 316 cells, slack 105.9 ps against 1100 ps after repair

The repair resized 192 cells of the tree, 16 of them to another
threshold voltage, and inserted no hold buffer.

Without the hold buffers, which had also served the tree as repeaters, a
check of the electrical group on that layout failed: 17 SE pins of the
east fence were driven by a BUFx2 above the fence through about 60 um of
wire, at 330.2 ps against the cells' limit of 320 ps at SS. The finishing
stage's repair on extracted wires had not seen them, since it runs with
the scan enable held low and the tree's nets then carry no transition.
The compact build's finishing stage therefore runs the design pass once
more with the scan enable released and its paths cut
(``ECO_SCAN_ENABLE_SLEW`` in ``flow/eco.tcl``), which found the east
fence's SE pins at up to 344.6 ps on its own extraction and inserted three
buffers. ``signoff run --only electrical`` then passed (19 of 19 items).

4. Sign-off, checks and views of the compact build (run 69)
===========================================================

Run 69 is ``signoff run signoff/psd_top_compact.toml --record`` on the
layout with both fixes, in the working build folder, then ``make
compact-checks``, ``make handoff-compact`` and ``make
handoff-trial-compact``:

.. code-block:: text

   PASS  goals        die_area_um2 31418 (at most 31500); power_mw 63.302 (at most 80);
                      setup_slack_func_SS_ns 0.15566 (at least 0.025)
   PASS  slack        setup/func/SS 0.15566 ns, m_idx_tready to u_index.fifo_count_q[2]$_SDFF_PP0_/D
                      hold/func/FF 0.005531 ns
   PASS  electrical   19 of 19 items passed
   PASS  ir           drop/VDD 1.1943 %, 8.36 mV; drop/VSS 1.5094 %, 10.6 mV
   PASS  frozen       ports 0 changes; pin_order 0 changes
   SIGNOFF PASS psd_top_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks: grid (44 straps a net as planned, no rail end
beyond reach), hold cells by cause (1,484 hold buffers and 35 port delay
cells, 4.02 %; specification, section 19.8), floorplan against the
compact plan on the tree stage's layout (0 failures), cells (537 SLVT,
1.42 %), mesh, scan shift through the eight chains, load, capture and
unload (218,352 bits, 0 mismatches; the swapped chain and the late
``scan_en`` both refused), and the four-state run on the routed netlist
all passed. The hand-off wrote the GDS, LEF, netlist, SPEF, nine models
and nine stand-alone constraint files; ``scan_en`` must settle 1,651 ps
before the capture edge and hold 26.3 ps after it. The abstract check
passed with its supply pins judged strictly, and the pin comparison by
order against the regrid build's abstract found no difference on any
edge:

.. code-block:: text

   FIGURE west_pins_compared 545
   FIGURE east_pins_compared 544
   FIGURE south_pins_compared 284
   FIGURE north_pins_compared 399
   FIGURE differences 0
   compare_pins: PASS

The trial top compared the models with flat timing in nine sessions
(three modes, three corners), all without a fault; in scan shift the
``m_idx_tready`` input, which the low-power build's models read up to
14.8 ps pessimistic, agrees within the bar, so the model writer's fault
does not show in this build. The top placed the abstract in a die of its
own, joined the 88 M9 supply pins from their measured pattern and routed
every port with every bar passed:

.. code-block:: text

   compare_timing: compact shift SS: 1772 pins, 3510 checks compared, 34 without timing by rule, 0 faults
   compare_timing: compact capture FF: 1772 pins, 3512 checks compared, 32 without timing by rule, 0 faults
   trial: pattern     regular supply grid from 88 M9 pin shapes, each 1.2 um wide: 44 VDD ... 44 VSS ...
   trial: every bar passed

The placed and routed compact build are drawn in ``compact_placed.png``
and ``compact_routed.png`` beside this record: the narrow center column
with the list macros, the mesh fences at the west and east edges, and
bands whose corners stay nearly empty.

5. Low-power gates read as enables (run 70)
===========================================

The low-power patch adds 22 clock gates: one on each of the ten SRAM
macros, eight on the occupancy words, three on the counters' upper halves
and one on the index unit's held entry. Given the low-power netlist
against the frozen RTL, the equivalence checker stops at the ten macro
clock pins, which it compares as outputs of a black box, and leaves the
renamed occupancy registers without a partner
(``make equivalence-lowpower-frozen``, NOT-EQUIVALENT, exit 1, again in
this run), so it decides nothing about the patch.

``scripts/enable_reading.py``, a script of Yosys's Python interface,
writes a copy of the synthesized low-power netlist in which each added
gate is read as an enable. A gate counts as added when the frozen RTL's
reference has no gate of that name (22 of the netlist's 55). Each flop on
an added gate's clock is moved to the gate's own clock, with D replaced
by (enable or test enable) ? D : Q; the job holds ``scan_en`` at 0. Each
macro on a gated clock gets its clock pin back on the gate's clock, and
the script stops unless the gate's enable pin and the macro's chip
enable pin are on one net, and on a gated clock that reaches anything but
a flop or a macro clock. The 512 occupancy bits that the patch renames
take the frozen RTL's names, word w of buffer b and bank k as bit
(4b + k) x 64 + w of ``occupied_q``, as the patch assigns them. The
reading rests on these assumptions, which the proof does not cover:

* The gate cell is a latch open while the clock is low, followed by an
  AND, as its Liberty view gives; its enable must settle before the
  rising edge, which timing sign-off checks as the gate's setup.
* A macro ignores a rising edge while its chip enable is low. The
  behavioural models of both macros change nothing outside their chip
  enable's branch, so the assumption holds for them; their Liberty views
  give no function.
* Scan mode and glitches on clocks and resets are not compared, as in
  the other equivalence jobs, and the equality of the netlist with the
  patched RTL is sign-off's own check.

Run 70 is ``make equivalence-lowpower-gates equivalence-lowpower-gates-bad``
in a clean clone of commit 833dab7. The checker found the copy equal to
the frozen RTL (exit 0) in 5.4 s: 3,178 of 3,178 compare points, 873
outputs and 2,206 macro pins, 9,131 storage elements on each side. The
bad target applies ``tests/cases/lowpower/word_release_term.patch``,
which drops the release term from the occupancy word gates' enable, to
the patched copy, and synthesizes, reads and checks it as above: the
checker found the designs different at ``u_bank0.u_buf0.u_macro.we_in``
in the 161st cycle (exit 1), and the target passes only on that exit.
It also applies ``list_enable_wider.patch``, which opens list macro 1's
gate on ``list_ce_q[1] || list_we_q[1]``, and the reading refuses it:

.. code-block:: text

   enable_reading: FAIL u_index.u_list1_gate.u_cell: enable is not the chip enable of u_index.u_list1.u_macro
   gate reading bad: the proof failed on tests/cases/lowpower/word_release_term.patch and the reading refused tests/cases/lowpower/list_enable_wider.patch

A first bad copy dropped ``!new_go`` from the held entry's gate and was
proved equal: the held entry is read only while ``held_valid_q`` is set,
which is the registered value of the gate's original enable, so the
extra loads never reach a port or a macro pin. A term that widens such a
gate is therefore invisible to this proof by design, and the bad input
narrows a gate instead. Both targets run in CI.

6. CI (run 71)
==============

``make ci`` now also places the compact build and runs its early
sign-off on the placement, runs the grid check on that placement, the
floorplan check's and the pin comparison's bad cases without a build,
and the proof of the low-power gates read as enables with its bad
cases, beside the jobs of release 1.7 (thirteen jobs five at a time).
Run 71, ``.ci/run`` on a clean clone of commit a319e9b with the locked
limits beside it and an empty HOME, ran while release 1.8's sign-off
runs went on and ended with status 0 in 509 s (8 min 29 s):

.. code-block:: text

   parallel: early_compact ended with 0 after 89 s
   parallel: checks ended with 0 after 385 s
   parallel: 13 of 13 runs passed

A first rehearsal, on commit 3401a12 before the review's fixes, took
482 s.

7. Release 1.8 (runs 72 and 73)
===============================

Run 72 is ``make -j2 signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 26dd737 with an empty build folder (6,518 s). The
builds were laid out and checked two at a time, each stage at its pinned
8 threads, and the nine whole sign-off runs took the lock one after
another:

.. code-block:: text

   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_regrid: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_tile_number: 30 passed; not applicable: antenna, rebuilt, levels, faults

The runs side by side repeat those made one at a time: the 63 layout
files of the eight earlier builds (synthesized netlists, tree, routed,
finished and final databases, finished and final DEF, netlists and SPEF)
are equal byte for byte to run 66's, made by a two-at-a-time rebuild of
release 1.7's commit, and their GDS files are equal once the library and
structure dates are set aside. The compact build's nine layout files are
equal byte for byte to run 69's, made one stage at a time in the working
build folder, and its GDS is equal but for dates. Each build's record check passed against
``runs/signoff.csv``, so the compact build's figures are those of run 69
(section 4 and specification, section 19.9).

``make -j4 handoff`` then wrote the views of all nine builds. Against
run 66, the eight earlier builds' 178 view files are equal byte for
byte but for their 16 GDS and SPEF files, which are equal once their
dates are set aside; the compact build's 22 are those of run 69 in the
same way.

Run 73 went on in run 72's checkout and build folder with the trial and
the checks of release 1.7's list. ``make -k handoff-trial`` passed every
layout bar of the nine trial tops and the abstract checks, with the
compact build's abstract judged strictly and compared by order with the
regrid build's, and 72 timing comparisons: 69 without a fault and the
three low-power shift comparisons with the known fault at
``m_idx_tready`` (14.81, 10.55 and 8.58 ps, as in run 64). The compact
build's own timing comparisons come after the low-power build's in that
target's recipe, so ``make -k`` did not reach them; ``make
handoff-trial-compact`` in the same checkout ran them, nine comparisons
without a fault (model less flat -3.10 to +0.74 ps), and its layout
trial again. The trial's bad cases (``make -o handoff-trial-timing
handoff-trial-bad``), ``handoff-check-bad``, ``handoff-trial-layout-bad``,
``handoff-trial-drivers``, ``handoff-trial-loop``, the model probe with its
bad case, ``pictures trial-pictures``, the grid checks of the regrid,
speed-grade and compact builds with the grid's bad cases,
``equivalence-lowpower-gates`` with its bad cases, ``compact-figures``,
``checks-bad``, ``fast-paths``, ``tile-bench tile-mutants`` (0 of 7
survived), ``grid-estimate`` and ``fast-start`` each ended with status 0.

The following table compares the compact build of release 1.8 with the
low-power build of release 1.7 (runs 66 and 72, and run 67's global route
for the tracks).

==================================  ==================  ==================
Figure                              Low power           Compact
==================================  ==================  ==================
Die, core (um²)                     35,420.1, 34,589.1  31,418.3, 30,636.0
Utilization, routed                 55.9 %              62.9 %
Channel width, between keep-outs    36.464, 28.464 um   32.738, 24.738 um
Channel density, placed, routed     0.55, 0.56          0.60, 0.61
Global route overflow, resource     0, 18.8 %           0, 21.4 %
Channel A tracks between the rows,  89, 53, 51 %        83, 56, 49 %
M3, M5, M7
Setup at SS, functional mode        +93.3 ps            +155.7 ps
Hold at FF and SS, all modes        +5.4, +13.2 ps      +5.5, +21.1 ps
Hold and port delay cells           1,922 (4.95 %)      1,519 (4.02 %)
Power on the workload, TT           63.72 mW            63.30 mW
Static drop, VDD and VSS            1.14 %, 0.88 %      1.19 %, 1.51 %
Wire length                         670,220 um          647,875 um
==================================  ==================  ==================

8. What was not done
====================

* Run 63's files were not on this machine, so the eight earlier builds
  of release 1.8 are compared with run 66, a rebuild of release 1.7's
  commit on this machine, not with run 63 itself.
* No outline below 31,418 um² was tried. The bands stay under 0.3 full,
  but the channels, at 0.61 after routing, would reach about 0.70 in the
  next smaller outline that keeps 1.6:1 (specification, section 19.3).
* The floorplan check was not given bounds on density or band height
  (R103); the figures script reports them and nothing fails on them.
* The 364 hold cells between registers of the compact build come from
  skew between gated branches of its tree; the tree was not rebalanced.
* The proof of the low-power gates rests on the gate cell's Liberty
  function and on the macro models ignoring an edge with their chip
  enable low, and it cannot see a term that only widens a gate whose
  extra loads are never read (section 5).
* The low-power build's shift models keep the model writer's fault at
  ``m_idx_tready`` (specification, section 18.4), listed in
  ``signoff/pending``; the compact build's models do not show it.
