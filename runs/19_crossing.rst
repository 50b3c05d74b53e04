.. ----------------------------------------------------------------------
.. 19_crossing.rst    Core register crossing held across resets
.. ----------------------------------------------------------------------

==========================================================
Runs 74 to 83: core register crossing held across resets
==========================================================

A core register read whose acknowledge had been raised when ``core_rst_n``
fell completed without ``apb_pslverr`` and returned a word loaded during
the reset. The RTL was mended in ``psd_cdc`` and ``psd_regs``, and every
build was laid out again from it, since every build carries both units.
Run 74 is the benches on the working tree, runs 75 to 77 the first
layouts of the mended RTL and the fixes that they needed, run 78 the
release build of all nine builds on a clean checkout, run 79 its
hand-off and trial, run 81 the tile-number build again after a fix of its
spare mapping, runs 80 and 82 the CI rehearsals, and run 83 the release
bars on two builds. Layout stages ran at 8
threads and the hand-off at 4.

1. Cause and fix
================

The core takes a request when ``take = request_core && !acknowledge_q``
rises, and its clock gate loads the snapshot at that edge. Two core edges
after ``core_rst_n`` falls, the synchronized reset clears
``acknowledge_q``, while the APB side sees ``core_in_reset`` only two or
three APB edges later and keeps its request up. ``take`` therefore rose
again and stayed high through the reset, and the snapshot loaded the
cleared counters on every core edge. An APB side that had already caught
the acknowledge then loaded its read data from a register that was
changing, asynchronously to ``apb_pclk``. The crossing's declaration in
the sign-off configurations and the snapshot bound of the functional
constraints rest on the snapshot holding, so they were true of the
design only outside a core reset.

``take`` now includes the core's synchronized reset. The same cause stood
on the APB side: the request's offset and clear bit, loaded when a
transfer starts, reloaded on every APB edge in reset while ``apb_psel``
was high, although the core can still take a request that the reset
dropped (with a core clock slower than about 5 ns). They now load only
out of reset. The other registers that a handshake loads (acknowledge,
request, waiting and overflow) have reset terms, and the APB read data
loads from the acknowledge only while ``waiting_q`` is set, which the
first APB edge in reset clears. The specification, section 4.6, states
both holds.

2. Benches (run 74)
===================

The locked testbench now judges a read that completes without
``apb_pslverr`` across a core reset. On the RTL of release 1.8 its
``regs`` and ``reset_core`` runs failed (``signoff run --only bench``):

.. code-block:: text

   FAIL  bench        15 of 17 items passed, 91 s
           fail run/test=regs: BENCH FAIL, after: [15078.373 ns] ERROR register 018 reads 0 across a core reset, expected 22 to 47 from before it
           fail run/test=reset_core: BENCH FAIL, after: [6550.333 ns] ERROR register 018 reads 0 across a core reset, expected 33 to 64 from before it

With the mend, the bench passed 17 of 17 items on the RTL and on both
patched copies (tile number, low power), and the tile-number bench's four
runs passed. Design, coverage and mutants of the RTL passed: lines 100 %
(376 of 376), branches 99.4 % (161 of 162), mutants 30 of 30 and 20 of 20
control mutants caught. The draw included a mutant of the new reset term
(``u_cdc.core_rst_n stuck at 0 in 'request_core && !acknowledge_q &&
core_rst_n'``), which the bench caught.

The mend of the request's offset and clear bit changes nothing at the
ports at the specified clocks, so no run of the locked bench can tell it
from the old RTL, and a mutant that removes its reset term would survive
there. The crossing bench (``tb/crossing/psd_crossing_tb.sv``, ``make
crossing-bench``) therefore checks both holds directly: it runs
``psd_regs`` and ``psd_cdc`` behind their reset synchronizers with random
accesses, a core reset that falls in most waiting accesses and random APB
resets, while the bus shows a new address in every cycle of an APB reset.
At every core edge that samples the synchronized reset low the snapshot
must not change, and at every such APB edge the request's offset and
clear bit must not, and each run must see at least 50 edges of each
kind. Its two bad inputs put back the old ``take`` and the old load, and
each must fail on a broken hold (``make crossing-bench-bad``):

.. code-block:: text

   crossing: 2670 accesses completed, 938 with pslverr, 9874 core edges in reset with a request, 1066 APB edges in reset with a new offset
   CROSSING PASS
   crossing-bench-bad: payload_in_reset fails: 1030 holds broken
   crossing-bench-bad: take_in_reset fails: 694 holds broken

It passed at core clocks of 800 ps, 943 ps and 4 ns.

3. First layouts (runs 75 to 77)
================================

Run 75 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit b989974. The frozen build's synthesis now chose one
``AOI221x1_ASAP7_75t_L``, and the kit-update ECO, which has no twin for
it, stopped in the recovery build's finishing stage after 188 s:

.. code-block:: text

   Error: eco.tcl, 80 eco: no replacement for _46260_ (AOI221x1_ASAP7_75t_L)

It is the only cell of five or more inputs that the platform's bar on
fractional drives leaves, so synthesis now bars it for every build
(specification, section 11). The builds synthesized under the kit update
already barred it through the update's list: their netlists of run 75
and of the later runs are equal byte for byte.

Run 76 went on in the same checkout at commit 3616f59 (``make -k -j2
signoff SIGNOFF_FLAGS=--record``) and found three faults of the new
layouts, which were read in their logs and reports.

* The recovery build ended with 2,241 hold cells (5.68 %), over its
  target of 2,000 and 5 % (``make check-hold``). Its tree was as
  balanced as the other builds', but at global route hold at FF fell
  from +5.4 to -13.7 ps on 442 ends, and hold repair there added 644
  cells. The worst end's capture clock came 18.7 ps later than the tree
  stage had estimated, on the two trunk stages below the root
  (``clknet_2_1_0_core_clk`` and ``clknet_4_7__f_core_clk``), whose
  global routes ran largely on M2 to M4, where the tree is sized for M5.
  Routed globally with the clock nets on M4 to M7, the same tree kept
  hold at FF at +5.0 ps; on M5 to M7, +2.9 ps. Other builds lost less at
  that step, and the same setting cost the speed grade 56 ps of setup at
  global route, so only the recovery build takes it
  (``CLOCK_LAYERS=M4-M7`` in its route stage).
* The frozen build's sign-off failed electrical: its scan enable stage
  had put the pin's delay cell ahead of tree loads far from the pin, and
  its edge reached them at 450 ps at SS against the limit of 320 ps. The
  speed grade had the same fault at 346 ps (a probe of every final
  layout in the capture mode). Both now take the BUFx4 driver behind the
  chain that the low-power and compact builds have.
* The recovery build's mesh east-stage SE pins had slews up to 322.6 ps
  at SS on extracted wires. Its finishing stage now runs the second pass
  with ``scan_en`` released (``ECO_SCAN_ENABLE_SLEW``), as the compact
  build's does.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst rebuffer10/A 0.4497 ns (at most 0.32), rebuffer244/A 0.4425 ns (at most 0.32)
   fail capacitance/capture/SS: 1 pins over; worst scan_enable_delay16294/Y 23.11 fF (at most 23.04)

Run 77 ran the changed stages in the working build folder on run 76's
databases: the frozen build's and the speed grade's scan enable stages
(no slew or capacitance over its limit at SS or FF), and the recovery
build's route, finishing and scan enable stages (3 hold cells at global
route, 0 router violations, 1,555 hold cells, 4.01 %, and no slew over
the limit). Run 76 was stopped during the compact build's whole sign-off
run, since run 78 was to lay out every build again. These settings are recipe settings of their stages, which the stages'
content stamps now count.

4. Release build (run 78)
=========================

Run 78 is a clean checkout of commit 4a97064 with an empty build folder.
``make -k -j2 signoff SIGNOFF_FLAGS="--release --record"`` laid out all
nine builds two at a time and passed every project check of every build
in 1,770 s, and then every whole sign-off run stopped at once, since the
sign-off command takes no ``--release`` with ``--record``:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in the same checkout then
ran the checks again and the nine whole sign-off runs, one at a time
through the lock, on the same layouts:

.. code-block:: text

   SIGNOFF PASS psd_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psd_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psd_top_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psd_top_regrid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psd_top_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psd_top_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL psd_top_tile_number (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psd_top_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psd_top_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The tile-number build's run failed setup (section 6). The record check
is not applicable in a run that writes the record, and no run with the
release bars compared these figures with it (section 9). The regrid
build's routed layout and the compact build's placement are drawn in
``release19_regrid_routed.png`` and ``release19_compact_placed.png``
beside this record.
The netlists of the speed grade, the low-power build and the tile-number
build are equal byte for byte to those of run 75, and the frozen
netlist to run 76's.

The project checks of the builds gave these hold cells (``make
check-hold`` and its kin, ``make hold-figures`` for the frozen and ECO
builds) and SLVT shares (``scripts/check_cells.py``):

===========  ==========  ==========  =======  =================  ======
Build        Std. cells  Hold cells  Share    Between registers  SLVT
===========  ==========  ==========  =======  =================  ======
frozen       43,952      6,822       15.52 %  976                0.68 %
ECO          43,954      6,824       15.53 %  976                0.68 %
recovery     38,784      1,555       4.01 %   255                0.57 %
regrid       38,871      1,383       3.56 %   41                 0.58 %
speed grade  36,348      1,489       4.10 %   231                2.36 %
spare        36,333      1,472       4.05 %   179                2.39 %
tile number  36,325      1,473       4.06 %   179                2.39 %
low power    38,080      1,707       4.48 %   452                0.50 %
compact      36,898      1,403       3.80 %   241                0.38 %
===========  ==========  ==========  =======  =================  ======

5. Hand-off and trial (run 79)
==============================

``make -k -j2 handoff`` in run 78's checkout wrote the views of all nine
builds (status 0, 1,788 s), beside the whole sign-off runs. ``make -k
handoff-trial`` then laid out the nine trial tops, each with every layout
bar passed, and passed the abstract checks. Its timing comparison stops
at the first build with a fault, so each build's comparison was run on
its own from the same recipe: 81 comparisons, 58 without a fault, and 23
with one pin each over the pessimistic bar of 5 ps, none optimistic by
more than 0.75 ps (integration notes, section 13.5).

.. code-block:: text

   compare_timing: FAIL apb_psel hold: model 0.26 ps, flat 6.57 ps, pessimistic by 6.31 ps
   compare_timing: FAIL m_idx_tready setup: model 4815.63 ps, flat 4831.94 ps, pessimistic by 16.31 ps

The first is the frozen build's functional model at SS, the second the
regrid build's shift model at SS. In the frozen build the model gives
the falling edge of ``apb_psel`` a hold slack of 0.26 ps, while the flat
netlist's worst falling path (to ``u_regs.active_q``) has 12.32 ps and
its worst rising path 6.57 ps. In the model the falling-edge hold table
of ``apb_psel`` lies about 11 ps above the rising one at the same slews
(34.99 against 24.11 ps at the smallest), while a session of the layout
tool with the model's own constraints times the block's worst falling and
rising hold paths from the port within 1.3 ps of each other (45.56 and
44.27 ps, both to ``u_regs.active_q``); the cause was not traced further. The model probe
of run 65, run on the low-power and regrid builds of run 78, no longer
moves the ``m_idx_tready`` arc (+0.00 ps), so the shift figures' cause
was not traced again either. Both stand in ``signoff/pending``. The
speed grade, spare and tile-number builds passed every comparison.

``make check-abstract``, ``handoff-check-bad``,
``handoff-trial-layout-bad``, ``handoff-trial-drivers`` and
``handoff-trial-loop`` ended with status 0, and ``make -o
handoff-trial-timing handoff-trial-bad`` refused each spoiled input.
``make -k handoff-trial-compact`` reached the compact build's comparisons
with the same result as above.

The hand-off gives each build's ``scan_en`` window (integration notes,
section 8.1). A top must now settle ``scan_en`` 2,147 ps before the
capture edge (spare and tile number; 1,892 ps in release 1.8) and hold it
44.7 ps after it (spare; 30.7 ps), since the enable trees of the new
layouts are deeper. The compact build's bounded tree (specification,
section 19.7) was not given to the other builds.

6. Tile-number setup (run 81)
=============================

The tile-number build's sign-off run of run 78 failed setup at SS on two
ends, from ``m_idx_tready`` to new flops of the counter:

.. code-block:: text

   fail setup/func/SS: -0.047623 ns (at least 0), m_idx_tready to spare_index_SDFHx1_3/D; 2 of 20431 endpoints miss, by 0.05871 ns in all

The path ran from the port through its spare delay cell, nine AND2 of
the counter's carry chain, an XOR2 and an AND2 (1,033 ps against
985 ps required), because the mapping onto spare functions, which takes
``m_idx_tready`` 120 ps later than its budget, had put the port at the
head of the chain; the ECO stage's own timing gave -56.9 ps. Mapped as if
it came 200 ps late the port stayed nine gates from the last flop, and at
250 ps it is three to five gates from every new flop, with 45 gates in
all, each master within the index cluster's spares. The mapping now
takes 250 ps (``constraints/psd_top_tile_number.map.sdc``, commit
c2b721f), and the ECO stage then gave +50.4 ps at SS, hold unchanged at
+5.1 ps at FF. Run 81 is ``make signoff-tile-number
SIGNOFF_FLAGS=--record`` in run 78's checkout at commit c2b721f, with the
tile-number hand-off and trial after it:

.. code-block:: text

   SIGNOFF PASS psd_top_tile_number: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make handoff-tile-number`` then wrote its views (status 0, 352 s), and
its trial top passed every layout bar and all nine timing comparisons
(worst +0.60 and -0.58 ps). Its ``scan_en`` window is 2,147.8 ps and
44.6 ps, and its pin capacitance on ``m_idx_tdata[31:24]`` 3.1 to 4.6 fF
and on ``m_idx_tready`` 5.10 fF at SS. The check of its masks against the
spare build's found metal changes only.

7. Release bars (run 83) and CI (runs 80 and 82)
================================================

Run 83 ran ``signoff run --release`` on the regrid and tile-number builds
in run 78's checkout at commit a9444bf, whose record holds the figures of
runs 78 and 81, one after the other (898 s for the second):

.. code-block:: text

   SIGNOFF PASS psd_top_regrid: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_tile_number: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their record checks passed (18 and 19 items). The other seven builds
were not run with the release bars.

``.ci/run`` on a clean clone of commit 4a97064, with the locked files
beside it and an empty HOME, ended with status 0 in 897 s while run 78
laid out its builds on the same machine: 13 of 13 parallel runs passed,
the crossing bench and its two bad cases among the checks. Run 82
repeated it on commit c2b721f beside the last whole sign-off runs:
status 0 in 721 s, 13 of 13.

8. Before and after
===================

The following table compares each build with release 1.8 (runs 50, 61
and 69, equal in run 72) at SS setup, FF hold, hold cells and the
``scan_en`` settle time, in ps where not said.

===========  ============  ============  ===========  ===========  ==============  ==============  ==========  ==========
Build        Setup SS 1.8  Setup SS 1.9  Hold FF 1.8  Hold FF 1.9  Hold cells 1.8  Hold cells 1.9  Settle 1.8  Settle 1.9
===========  ============  ============  ===========  ===========  ==============  ==============  ==========  ==========
frozen       +140.8        +160.1        +4.0         +5.2         7,081           6,822           1,741       1,939
ECO          +137.4        +157.0        +5.4         +5.1         7,083           6,824           1,769       1,957
recovery     +121.9        +114.6        +3.4         +4.9         1,135           1,555           1,726       1,616
regrid       +119.8        +140.3        +4.4         +4.6         1,662           1,383           1,720       2,074
speed grade  +62.0         +62.7         +5.8         +4.5         1,335           1,489           1,892       2,108
spare        +97.0         +67.6         +5.3         +4.5         1,425           1,472           1,884       2,147
tile number  +57.8         +57.7         +6.2         +4.5         1,426           1,473           1,885       2,148
low power    +93.3         +138.0        +5.4         +3.7         1,881           1,707           1,777       1,740
compact      +155.7        +112.2        +5.5         +4.6         1,519           1,403           1,651       1,349
===========  ============  ============  ===========  ===========  ==============  ==============  ==========  ==========

The recovery build's figures of release 1.8 are those of its sign-off in
run 25 and the hand-off of run 48; its hold cells are run 25's count,
from before its scan enable stage added three delay cells. Setup
moved by up to 44.7 ps either way, as layouts of a changed netlist do;
every build kept its targets.

9. What was not done
====================

* Only the regrid and tile-number builds were run with the release bars
  (run 83), so the other seven builds' figures were not compared with the
  record, and the repeatability of this release rests on the byte-equal
  netlists of runs 75, 76 and 78, not on a second layout of each build.
* The causes of the trial's two model misses (section 5) were not found.
* The ``scan_en`` trees were not bounded as the compact build's is, so the
  window that a top must give grew (section 5).
* The locked bench still accepts 8 wait states on a core register
  access, where the interface document now gives 6 at a core clock of
  4 ns; the wait states were measured on a copy of the bench, not checked
  by a committed test.
* The mend of the request's offset and clear bit changes nothing at the
  ports at the specified clocks; only the crossing bench, which watches
  the registers, can tell it from the old RTL.
* The recovery build alone routes its clock nets on M4 to M7; the frozen
  build lost 13.4 ps of hold at FF at global route to the same cause and
  repaired it with hold cells, which that build has no bar on.
