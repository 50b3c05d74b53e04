.. ==========================================================================
.. release_notes.rst : releases of psd_top
.. ==========================================================================

==============================
Euskirchen-PSD release notes
==============================

Euskirchen-PSD (``psd_top``) is the pillar scatter and BEV downsampling
block of the lidar perception NPU, one flat level in ASAP7 at 1.06 GHz with
ten SRAM macros. This document gives each release of the block, newest
first, with its commit, the run that signed it off, what it changed and its
open and weak points.


1. Release 1.9
==============

Release 1.9 is commit c2b721f. Run 78 is a clean checkout of commit
4a97064 with an empty build folder: ``make -k -j2 signoff`` laid out and
checked all nine builds, and with ``SIGNOFF_FLAGS=--record`` gave SIGNOFF
PASS for eight configurations (the crossing run record, section 4). The
tile-number build missed setup by 47.6 ps; with its spare mapping fixed
(commit c2b721f) it passed in run 81, in the same checkout, whose other
builds commit c2b721f leaves as they were. The sign-off command applies
the release bars only in a run apart from the one that writes the
record. Run 83 applied them to the regrid and tile-number builds in the
same checkout, and both gave SIGNOFF PASS with the record check passed;
the other seven builds were not run with them. Runs 79 and 81, in the same checkout, wrote the views of every
build and tried them in the trial top. Later commits change documents, run
records, the record file that run 78 wrote and ``signoff/pending``.

Release 1.9 mends the core register crossing and lays every build out
again from the mended RTL:

* A core register read whose acknowledge had been raised when
  ``core_rst_n`` fell completed without ``apb_pslverr`` and returned a
  word loaded during the reset. The core now takes no request while it is
  in reset, and the APB side holds the request's offset and clear bit
  through an APB reset (specification, section 4.6). The locked bench
  judges such reads and passes on the RTL and both patched copies, and a
  crossing bench checks both holds at every edge in reset, with two bad
  inputs.
* Synthesis bars AOI221x1, which the kit update bans with no twin; the
  frozen netlist had come to use one, and the kit-update ECO stopped on it.
* The tile number is mapped onto the spares with ``m_idx_tready`` taken
  250 ps late, so that it reaches the new flops through at most five
  gates.
* The recovery build routes its clock nets on M4 to M7 and repairs its
  enable tree's slews on extracted wires, which took it from 2,241 hold
  cells to 1,555. The frozen build and the speed grade drive their enable
  trees through a BUFx4 behind the delay cells.
* The interface document states the slowest core clock (4 ns), the
  clocks' duty during reset and six other sentences exactly.

A top that takes any build of this release takes its new views. The
figures of each build are in the README and in the specification,
section 20. Its open points:

* ``scan_en`` must settle 2.2 ns before the capture edge and hold 45 ps
  after it (1.9 ns and 31 ps in release 1.8), since the enable trees of
  the new layouts are deeper (integration notes, section 8.1).
* In the trial (run 79) 23 of 81 comparisons found a model more than
  5 ps pessimistic at one pin: ``apb_psel`` hold in functional mode in six
  builds (up to 7.26 ps) and ``m_idx_tready`` setup in shift mode in four
  (up to 16.31 ps). Neither cause was traced; both stand in
  ``signoff/pending``.
* The release bars, and the comparison with the record, were applied to
  two of the nine builds only (run 83).

2. Release 1.8
==============

Release 1.8 is commit 26dd737. Run 72 is ``make -j2 signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of it, which gave SIGNOFF
PASS for the nine configurations with the release bars, the builds laid
out and checked two at a time with one whole sign-off run at a time, and
``make -j4 handoff`` (the compact build's run record, section 7). The
eight earlier builds are equal byte for byte to a rebuild of release 1.7
(run 66) in their synthesized netlists, tree, routed and final
databases, DEF, netlists and SPEF, and their views are equal but for the
dates in the GDS and SPEF files. Run 73, in the same checkout, is the
trial and the other release checks: every trial top passed every layout
bar, the compact build's nine model comparisons passed, and of the
other 72 only the three low-power shift comparisons failed, as in
release 1.7. Later commits change documents and run records.

Release 1.8 adds the compact build (specification, section 19), the
low-power netlist laid out in an outline of 224.208 by 140.130 um
(31,418 um², 11 % smaller), which a top at 943 ps takes with its own
outline, pin positions, straps and views but the same pin edges and
order:

* Setup at SS is +155.7 ps, hold +5.5 ps at FF, power 63.30 mW on the
  workload at TT, 1,519 hold and port delay cells (4.02 %), 1.42 % SLVT
  cells, static drop 1.19 % and 1.51 %.
* The center column holds only the list macros and their keep-out, the
  mesh fences are 5.13 um wide, the bands 43.89 um together, and the
  channels 32.74 um, at a density of 0.61 after routing.
* Its tree stage bounds the scan enable tree (latest SE pin within
  1,100 ps), and its finishing stage repairs the tree's slews on
  extracted wires, so a top settles ``scan_en`` 1,651 ps before the
  capture edge.
* The review of the plan found four medium faults of the first scan
  enable bound and of the figures (R97 to R100, R102) and six lesser ones.

Release 1.8 also lists the low-power build's shift-model miss in
``signoff/pending``, proves the low-power patch equal to the frozen RTL
with the added gates read as enables (run 70), and lets ``make signoff``
lay the builds out side by side under ``make -j``.

3. Release 1.7
==============

Release 1.7 is commit 32d50b0. Run 63 is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of it, which gave SIGNOFF
PASS for the eight configurations with the release bars, and ``make
handoff`` (the power recovery run record, section 6). The frozen, ECO, recovery
and regrid builds, the speed grade and the spare and tile-number builds
are equal byte for byte to a rebuild of release 1.6 (commit cf925ac) in
their synthesized netlists, routed and final databases, DEF, netlists and
SPEF, their GDS files differ only in their dates, and their views are
equal but for the dates in the GDS and SPEF files. Run 64, in the same
checkout, is ``make -k handoff-trial`` and the other release checks:
every build's trial top passed every layout bar, 69 of the 72 model
against flat comparisons passed, and the three low-power shift
comparisons failed as said below. Later commits change documents and run
records, give the equivalence probe a second, neutral target name and add
a probe of the model writer (``make handoff-model-probe``, run 65).

Release 1.7 adds the low-power build (specification, section 18), which a
top at 943 ps takes in place of the regrid build with the same LEF
abstract:

* It draws 63.72 mW on the workload at TT against 83.24 mW, with setup at
  SS +93.3 ps, hold +5.4 ps at FF, 1,881 hold cells and 0.52 % SLVT cells.
* Its RTL is a patch (``eco/lowpower``) that adds 22 clock gates: on each
  macro's clock (the larger saving, as the macros' views count it), on the
  occupancy words, the index unit's held entry and the counters' upper
  halves. The testbench, coverage and mutants pass on it, and a lockstep
  run compares it with the frozen RTL at every port.
* Its layout is the regrid recipe; its scan enable stage drives the tree
  through a BUFx4 behind the delay cells.
* CI runs its sign-off runs side by side and took 13 min 21 s in run 62.
* The review of the plan found two high faults (R90, R91, both from a
  tree aimed at slower edges, which was taken back) and five lesser ones
  (R92 to R96).

The low-power build's open points are in the README: the saving rests on
the macros' views, the patch is not proved equal to the frozen RTL by the
equivalence checker, and its scan shift models read ``m_idx_tready``
setup up to 14.8 ps pessimistic, over the trial's bar, through a fault
of the layout tool's model writer that a scan enable held high on one
off-path flop sets off (run 65). The trial of release 1.7 (run 64) passed
the other 69 of 72 comparisons and every layout bar of the eight tops.

4. Release 1.6
==============

Release 1.6 is commit 9de7f4e. Run 50 is ``make signoff
SIGNOFF_FLAGS=--release`` (with the load, capture and unload runs of the
four builds that a top takes), ``make handoff``, ``make handoff-trial``
with its spoiled cases, the grid checks, the path classes, the drop
estimate and the tile-number bench with its mutants on a clean checkout of
it (``runs/16_capture.rst``, section 6). It gave SIGNOFF PASS for the seven
configurations with the release bars. Ahead of the scan enable stage, the
frozen, recovery and regrid builds, the speed grade and the spare build
are equal byte for byte to release 1.5 in their synthesized netlists
(the spare build takes the speed grade's), tree and routed databases and
finished layouts; the final layouts of all seven builds, all
views and every sign-off figure equal those of the working run 48, and
the LEF abstracts those of release 1.5. Later commits change documents
and run records only.

Release 1.6 adds the scan capture mode to every build (specification,
section 17), first laid out and signed off in runs 47 to 49:

* The capture mode reads the shift mode's constraints and frees
  ``scan_en``; every configuration has the mode, a reset crossing entry for
  it and per-interface port limits in both test modes.
* On the release 1.5 layouts ``scan_en`` missed capture hold by up to
  198 ps at SS (run 47), because the tester may move it at the APB
  domain's mean arrival while core and mesh flops clock up to 200 ps
  later. A stage after each build's last stage puts HB4xp67 delay cells
  between the pin and its tree, the first being the pin's buffer: three
  new cells in the frozen, recovery and regrid builds, two in the speed
  grade, and two of its own spares, in metal alone, in the spare build.
  The ECO and tile-number builds take them with their start databases.
* All seven builds signed off with the capture mode (runs 48 and 50), with
  their functional and shift figures those of release 1.5 but in the spare
  and tile-number builds, which moved by up to 0.6 ps.
* The hand-off writes capture-mode models and constraints and the
  ``scan_en`` figures of every build, and the integration notes give the
  window of ``scan_en`` at the pin (section 8.1). The trial top compares
  the capture models with flat timing as it does the other two modes: 21
  capture comparisons of 63, 0 faults.
* A load, capture and unload simulation of the four builds that a top
  takes passed with no mismatch in 218,352 bits each (218,544 in the
  tile-number build) and failed on both of its bad inputs (runs 49 and
  50).
* The speed grade's functional constraints set only its core period and
  setup uncertainty and read every other line from the other builds'
  file; the synthesized netlists and views are unchanged by it.
* The review of the plan found one high fault (R81, the spare build's
  base layers) and eight lesser ones (R82 to R89), all fixed or recorded.

The open items of the frozen, ECO and recovery builds, besides those that
the README lists for every build, are these:

* The recovery VDD drop is 1.78 %, and the first three builds keep the
  irregular grid.
* Recovery hold at FF is met by 3.4 ps.
* The frozen and ECO builds have 7,081 and 7,083 hold cells, over the
  later builds' bar of 2,000, which the recovery build was made to meet.

The recovery build's figures at release 1.6 (run 50), which the README's
table no longer carries, are given in the following table.

==========================================  ==========================
Target                                      Recovery build
==========================================  ==========================
Worst setup of any clock, SS                +121.9 ps
Hold at FF and SS, all three modes          +3.4, +19.2 ps
Capture setup at SS, FF                     +3,036, +3,761 ps
Worst ``scan_en`` path, hold at SS, FF      +73.1, +18.9 ps
Hold cells                                  1,135 (3.0 %)
Port register skew, core, mesh              9.9, 14.4 ps
Clock slew, TT                              27.0 ps
SLVT share                                  0.68 %
Static drop, VDD and VSS                    1.78 %, 1.30 %
Power on the workload, TT                   83.1 mW
==========================================  ==========================


5. Release 1.5
==============

Release 1.5 is commit 14f9787. Run 46 is ``make signoff
SIGNOFF_FLAGS=--release``, ``make handoff``, ``make handoff-trial`` with its
spoiled cases, the grid checks, the path classes, the drop estimate and the
tile-number bench with its mutants on a clean checkout of it
(``runs/15_spare_eco.rst``). It gave SIGNOFF PASS for the seven
configurations with the release bars. The frozen, ECO, recovery and regrid
builds and the speed grade are equal byte for byte to those of run 39
(release 1.4) in their synthesized netlists, routed and final databases,
DEF, netlists and SPEF, their GDS files differ only in their dates, their
views are unchanged and every sign-off figure is release 1.4's. Later
commits change documents and run records only.

Release 1.5 adds two builds, both held to the speed grade's limits at
800 ps with the regrid build's LEF abstract (specification, section 16):

* The spare build is the speed grade with 369 spare cells (1.0% of the
  standard cells, 0.8% of their area) in ten clusters placed from the data
  flow after the clock tree, with 53 tie cells. Setup at SS is +96.4 ps,
  hold at FF +5.3 ps, with 1,423 hold cells (3.90%).
* The tile-number build is a metal-only ECO on the spare build that puts
  the tile number of each index entry on ``m_idx_tdata[31:24]``
  (interface, section 3.4). The change is a patch of the RTL, the model and
  the bench in ``eco/tile_number``, applied to a copy. The new logic comes
  from a synthesis of the patched RTL to the spare masters and takes 62
  spares; no cell is added, removed, resized or moved, only M1 to M7 and
  V1 to V6 change, and sign-off proves the layout equal to the patched
  RTL. Setup at SS is +57.8 ps on the new counter, hold at FF +5.7 ps.

The review of the plan found one high fault (R74, the counter's state not
fed back) and five lesser ones, and the trial a sixth (R80, the models'
load on the index bits); all are fixed or recorded in the design review.

The open and weak points are those of the README at this release: spare
flops hung on the nearest clock leaves rather than left off the trees, the
bank 0 and 2 clusters at the ends of their full channels, the reset tap at
the root of the core reset tree, the mapping constraint, the mutant draw
that missed the counter, the repeated functional constraints of the speed
grade, and the points carried over from release 1.4.


6. Release 1.4
==============

Release 1.4 is commit f279d4b. Run 39 is ``make signoff
SIGNOFF_FLAGS=--release``, ``make handoff``, ``make handoff-trial`` with its
spoiled cases, the grid checks, the path classes of the speed grade and its
starting point, and the drop estimate on a clean checkout of it
(``runs/14_speed_grade.rst``). It gave SIGNOFF PASS for the five
configurations with the release bars. The frozen, ECO, recovery and regrid
builds are equal byte for byte to those of run 34 (release 1.3) in their
synthesized netlists, routed and final databases, DEF, netlists and SPEF,
their GDS files differ only in their dates, and their views are unchanged.
Later commits change documents and run records only.

Release 1.4 adds the speed grade, which runs the core clock at 800 ps
(1.25 GHz) under limits of its own and drops in for the regrid build with
the same LEF abstract. The regrid build timed at 800 ps missed setup on 2
endpoints by 5.5 ps in all (run 35), both at select registers that fan out
through repair buffers, in the merge loop and the pooling tree. The plan
(specification, section 15) synthesizes the frozen RTL against 800 ps with
the kit update's ban and lays it out with the regrid build's recipe and
floorplan. It was reviewed by a reviewer outside the plan (R67 to R73 of
the design review), which bounded the SRAM lead at 70 ps at the tree stage,
spread the mesh tree along its fences and set the take-back rules of the
port delay cells. The RTL, the bench and the other builds' constraints are
unchanged, and no timing exception was added.

The regrid build's rise in hold cells was traced to the placer's routing
estimate, which the grid's via stacks changed: the tree came out one level
deeper, and the branch of the two ingress slot gates moved about 4.6 ps
later at FF, which pushed 256 ports past the step of one delay cell each.
The speed grade gives every input port that misses hold a delay cell as its
own buffer before hold repair, and counts those cells as hold cells.

The speed grade's figures are given in the README and the specification,
section 15.6: setup +62.0 ps at SS at 800 ps, hold +5.8 ps at FF, 1,335
hold and port delay cells (3.68%), a drop of 7.46 mV on VDD and 6.43 mV on
VSS, and 89.7 mW on the workload at TT. Its abstract is the regrid build's
byte for byte, and its models and abstract passed the trial top like the
other builds'.


6.1 Open and weak points
------------------------

The following points of release 1.4 are open or weak:

* The input-port hold cells still depend on where the tree puts the port
  registers' branches, and the mesh inputs take a hold cell besides the
  delay cell.
* The speed grade's SRAM lead is bounded at the tree stage on estimated
  wires. After routing it is read from the hand-off's insertion figures,
  not barred.
* The mesh spread raised the speed grade's mesh port register skew to
  29.2 ps, within the bound of 50 ps.
* The full worst paths of the class tables come from the router's timer,
  which read the merge loop 9 ps worse than sign-off at the starting
  point.
* The speed grade's models read the APB input hold up to 4.70 ps
  pessimistic, 0.30 ps inside the trial's bar of 5 ps, since its APB tree
  is about 30 ps longer than the regrid build's.
* The tree stage's move of the mesh buffers into the fences stands in
  both tree scripts, the frozen build's and that of the later builds.
* The points of release 1.3 that concern the regrid build's grid, the
  views, the trial, the recovery build, the SRAM lead option, the reset
  bypass in scan shift, the counter bits above 19 and the SRAM estimates
  stay open, as section 3.3 gives them, and apply to the speed grade
  where they concern the regrid build.

7. Release 1.3
==============

Release 1.3 is commit 3ac053f. Run 34 is ``make signoff
SIGNOFF_FLAGS=--release``, ``make handoff``, ``make handoff-trial`` with its
spoiled cases, the grid checks and the drop estimate on a clean checkout of
it (``runs/13_regrid.rst``). It gave SIGNOFF PASS for the four
configurations with the release bars. The frozen, ECO and recovery builds
are equal byte for byte to those of run 28 (release 1.2) in their
synthesized netlists, routed and final databases, DEF, netlists and SPEF,
their GDS files differ only in their dates, every sign-off figure but the
bench's simulation time is equal, and their views and trial results are
unchanged. Later commits add the grid script's spoiled cases (whose layout
of the regrid build is equal to run 34's) and change documents and run
records.

Release 1.3 adds the regrid build. Its grid was planned in the
specification (section 9.1) from the recovery build's own drop and current
tables and an estimate on its placement (run 30), and reviewed before the
build by a reviewer outside the plan (R61 to R66 of the design review). Its
first layout (run 31) left 46 supply-via faults where straps overhang a
macro's edge, which the review also found; the macros then lost their M8
straps, and the pin-escape keep-outs were blocked while the grid is drawn.
``scripts/check_grid.py`` holds the grid to the plan on the placed and final
layouts, the grid script stops when what it drew differs from the plan, and
both are seen to fail on bad inputs, the recovery build's grid among them.
Its drop fell from 12.49 to 7.33 mV on VDD and from 9.07 to 6.65 mV on VSS,
below the frozen build's 9.68 and 8.93 mV. Nothing stands in
``signoff/pending``.

7.1 Hold repair before and after
--------------------------------

The following table compares the recovery and regrid builds with the two
builds of release 1.0 (runs 13, 25 and 34). Hold cells and standard cells
are counted on the final layout by ``scripts/check_hold.py``.

===============================  ====================  ====================  ====================  ====================
Figure                           Frozen (run 13)       ECO (run 13)          Recovery (run 25)     Regrid (run 34)
===============================  ====================  ====================  ====================  ====================
Hold cells, all                  7,081 (16.3 %)        7,083 (16.3 %)        1,135 (3.0 %)         1,662 (4.37 %)
from input ports                 2,972                 2,972                 1,045                 1,544
on scan hops                     3,281                 3,283                 0                     0
on internal paths                827                   827                   90                    118
to output ports                  1                     1                     0                     0
Hold cell area                   582.7 um²             582.8 um²             102.4 um²             142.4 um²
Standard cells, area             43,417, 6,440.6 um²   43,419, 6,440.8 um²   37,568, 5,953.5 um²   38,028, 5,979.3 um²
Setup WNS at SS, FF              +140.8 ps, +271.1 ps  +137.4 ps, +268.8 ps  +121.9 ps, +270.8 ps  +119.8 ps, +269.2 ps
Hold WNS at SS, FF (both modes)  +17.3 ps, +4.0 ps     +16.9 ps, +5.4 ps     +19.2 ps, +3.4 ps     +19.0 ps, +4.4 ps
Clock slew at TT                 31.0 ps               32.0 ps               27.0 ps               31.8 ps
Static drop, VDD and VSS         1.38 %, 1.28 %        1.44 %, 1.32 %        1.78 %, 1.30 %        1.05 %, 0.95 %
===============================  ====================  ====================  ====================  ====================

7.2 Trial of the views
----------------------

``make handoff`` writes the views of each build into ``handoff/`` of its
build folder: GDS, LEF abstract, routed netlist, the parasitics that
sign-off extracts (one file serves SS, TT and FF, whose extractions are
equal), a Liberty model and a stand-alone SDC for each mode (functional and
scan shift) and corner. ``make handoff-trial`` then uses every view as chip
integration would, in a trial top kept in ``tests/cases/`` (integration
notes, sections 12 and 13). Run 34 gave the following results.

* Each build's models were timed against the routed netlist with its
  parasitics in the same top, at every pin, corner and mode: 18 comparisons
  of 3,510 checks each, 72 in all. The model was at most 0.66 ps
  optimistic (bar 1 ps) and at most 3.19 ps pessimistic (bar 5 ps), in
  run 34.
* The abstract was placed, supplied on M8 and M9 and routed to: 1,772 of
  1,772 nets routed and pins reached, no overflow, no router or rule
  violation, no top wire on M1 to M7 over the block. For the frozen, ECO
  and recovery builds the top's supply is drawn over each pin shape and
  joins all 28 M9 pin shapes, 82 M8 straps and every M8 landing of each
  net; for the regrid build it is one regular pattern measured from the
  abstract and joins all 47 M9 pin shapes of each net.
* The abstract agreed with the GDS in its outline and every pin rectangle.
  The regrid build's supply pins, its M9 straps only, are compared with the
  GDS as strictly as its signal pins, and its 1,772 signal pins are equal
  to the recovery build's, rectangle for rectangle.

7.3 Open and weak points
------------------------

Open and weak points of release 1.3:

* The regrid build's hold cells rose to 1,662 (4.37 %) from the recovery
  build's 1,135, nearly all at input ports, within the target of 2,000 and
  5 %; its core clock tree came out 9.6 ps later at SS in the tree stage.
  The cause was not traced further.
* In the regrid build's mesh columns the rails of one net hang on one stack
  each (VSS in the west, VDD in the east), since two straps of each net do
  not fit in the 5.78 um rows at the plan's pitch. Stacks of two cuts,
  which gave 6.03 mV in the estimate, were not tried in a layout.
* The stacks take 3.0 % of M3, 8.0 % of M5 and 5.0 % of M7 tracks across
  the core (run 31), about twice the recovery build's.
* The regrid build's drop was solved with ideal feeds at all 94 M9 straps;
  a top that feeds only some adds a drop that was not solved.
* Carried over from release 1.2: the switching of ``scan_en`` is timed in
  no mode; the comparison takes one figure a pin over all clocks, and pulse
  width and period at the clock pins were not compared; paths that leave
  the block and return through the top read pessimistic with the models
  (up to 32.6 ps at SS, run 29); the clock pin loads suit a strong driver
  only; the trial's routing is light, and the top's own drop and a merged
  top GDS were not checked; the recovery build's VDD drop is 1.78 % with
  its cause known, and the frozen, ECO and recovery builds keep the
  irregular grid; hold at FF is met by 3.4 ps in the recovery build with
  the kit's delay cells; the SRAM clock lead depends on a tree-builder
  option; in scan shift mode the resets reach some handshake outputs
  through the reset bypass; counter bits above bit 19 are reached by no
  bench run; the SRAM figures are estimates.


8. Release 1.2
==============

Release 1.2 is commit 7515a27. Run 28 is ``make signoff
SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make handoff-trial`` with
its spoiled cases on a clean checkout of it (``runs/12_release.rst``). It
gave SIGNOFF PASS for the three configurations with every figure of release
1.1, and the synthesized netlists, routed and final databases, DEF,
netlists and SPEF of all three builds are equal byte for byte to those of a
clean build of release 1.1 (the GDS files differ only in their dates).
Later commits add the timing of a scan chain joined through the top (run
29, on the builds of run 28) and change documents and run records.

Release 1.2 changes how the views are written, not the builds: models for
both modes at every corner with the block's derates in every arc, effective
clock pin loads, no arcs on the asynchronous resets and the constant index
byte as a function; stand-alone constraints for each corner; sign-off's
parasitics. The plan of the trial was reviewed by a reviewer outside it
(R47 to R58 of the design review, with R59 and R60 for two points of the
block itself), and the recovery build's drop rise was traced to the east
edge, where each rail reaches the last VDD strap through one via stack and
the recovery clock tree put more mesh clock buffers on one rail
(integration notes, section 5.1). Nothing stands in ``signoff/pending``.

Open and weak points of release 1.2:

* The switching of ``scan_en`` is timed in no mode, and capture at the
  functional clock rates is not constrained.
* The comparison takes one figure a pin over all clocks, and pulse width
  and period at the clock pins were not compared.
* Paths that leave the block and return through the top read pessimistic
  with the models (18.9 ps at FF and 32.6 ps at SS for a scan chain joined
  through a top buffer, run 29).
* The clock pin loads suit a strong driver only (integration notes,
  section 12.2).
* The trial's routing is light and bends only the APB bus and four scan
  nets; the top's own drop and the rules of a merged top GDS were not
  checked.
* The recovery build's VDD drop is 1.78 % (of 0.70 V), with its cause known
  and not repaired, since a repair changes a signed-off layout.
* Carried over from release 1.1: hold at FF is met by 3.4 ps in the
  recovery build, which uses the kit's delay cells; the SRAM clock lead
  depends on a tree-builder option; in scan shift mode the resets reach
  some handshake outputs through the reset bypass; counter bits above bit
  19 are reached by no bench run; the SRAM figures are estimates; every
  build has 26 full VDD straps on M9 against 28 for VSS.


9. Release 1.1
==============

Release 1.1 is commit 7bb7280. Run 26 is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of it: it rebuilt the three
builds from the RTL, passed the project's own checks on each, and gave
SIGNOFF PASS for the three configurations with the release bars, with every
figure of runs 13 and 25 again; ``make handoff`` wrote and read back the
views of all three (``runs/11_release.rst``). Its frozen and ECO databases
are equal byte for byte to a clean build of release 1.0, and the three
builds' abstracts are equal. Later commits change documents and run
records only.

Release 1.1 adds the recovery build to the two builds of release 1.0, which
stay as they were. Its hold cells fell from 7,083 in the ECO build to
1,135, by stitching the scan chains after the clock tree in its order, by
placing each unit's clock gates together, by the kit's delay cells in hold
repair, and by keeping hold repair to the flow's margin with a last repair
on the routed database (specification, section 13, and runs 14 to 25). A
clock lead of the port registers was tried and dropped on the evidence of
runs 22 to 24. The plan of the build was reviewed before its first run, and
the findings are R21 to R41 of the design review.

Open and weak points of release 1.1:

* Hold at FF is met by 3.4 ps in the recovery build, against 5.4 ps in the
  ECO build, because its hold repair keeps only the flow's 5 ps margin on
  the flow's own extraction. The frozen and ECO builds keep their 7,081 and
  7,083 hold cells.
* The recovery build's static drop on VDD is 1.78 %, up from 1.44 %.
* The recovery build uses the kit's delay cells, which the platform bars to
  ease congestion. Its router, design rule, routing and connectivity checks
  are clean with them.
* The SRAM clock lead depends on a tree-builder option held in the tool
  settings.
* The hand-off SDC gives one figure for each port delay (``-max`` at SS,
  ``-min`` at FF), so read at SS alone it reads input hold pessimistically.
  The Liberty models leave out the crossing bounds, and the eight constant
  pins of the index byte have no arcs. Neither the abstract nor the models
  have been used in a top.
* In scan shift mode the reset ports reach some stream handshake outputs
  without a register, through the reset bypass.
* Counter bits above bit 19 are reached by no bench run.
* Every build has 26 full VDD straps on M9 against 28 for VSS, with a
  narrow strap that the grid generator adds over the index list macros.
  The cause is known (integration notes, section 5), and a repair would
  move M9 pin shapes, so no build of this release has one.


10. Release 1.0
===============

Release 1.0 is commit 393f586. Closed: the specification, reference model,
RTL (frozen at commit 622a949) and testbench; the constraints of the
functional and scan shift modes; the flow from synthesis to GDS; the kit
update generated from the installed kit; the ECO on the routed frozen
database; the whole sign-off of both builds with the release bars; the
project's own checks on both; CI; and the hand-off views of both builds
(``make handoff``). Nothing stands in ``signoff/pending``.

The kit update bans 130 cells of the kit. The frozen build used none of
them, because its dont-use list already barred drive-1 SLVT cells and
synthesis chose no AOI or OAI cell of five or more inputs, and the 12% of
extra capacitance on M2 to M5 cost 3.4 ps of setup and no hold (run 09).
The ECO therefore replaced nothing. It repaired the two ends that missed
the flow's 5 ps hold margin under the updated kit with two hold buffers,
and changed no other cell, macro, pin or supply wire (runs 10 and 11). The
ECO needed no change of the RTL or the bench, so it has no patch and the
repository has no ``eco/`` folder.

Open and weak points of release 1.0, before the recovery build:

* Hold repair adds 7,082 buffers (16% of standard cells) in the frozen
  build, most on paths from ports and on scan hops between clock-gated
  branches; hold at FF is met by 4.0 ps there and 5.4 ps in the ECO build.
* The SRAM clock lead depends on a tree-builder option held in the tool
  settings.
* The hand-off SDC gives one figure for each port delay (``-max`` at SS,
  ``-min`` at FF), so read at SS alone it reads input hold pessimistically.
  The Liberty models leave out the crossing bounds, and the eight constant
  pins of the index byte have no arcs. Neither the abstract nor the models
  have been used in a top.
* In scan shift mode the reset ports reach some stream handshake outputs
  without a register, through the reset bypass.
* Counter bits above bit 19 are reached by no bench run.
