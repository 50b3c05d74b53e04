.. ----------------------------------------------------------------------
.. 17_power.rst    Power recovery in the low-power build
.. ----------------------------------------------------------------------

=====================================================
Runs 51 to 65: power recovery in the low-power build
=====================================================

The low-power build (specification, section 18) takes the regrid build's
place in a top at 943 ps and must draw 80.0 mW or less on the workload at
TT. Run 51 laid out the regrid build again from the commit of release 1.6
and broke its power down, runs 52 to 58 tried the measures of the plan,
runs 59 and 60 signed off the chosen build in a working build folder
(run 60 with ``--record``), run 61 with the release bars, run 62 is
the CI rehearsal, and runs 63 and 64 are release 1.7 on a clean
checkout. Run 65 probes the one fault of the trial. Layouts ran at 8 threads. Power is sign-off's
(``signoff run --only power``, each with its own ``--out``), on layouts
routed by the scripted stages, since the figure reads extracted wires.

1. Power of the regrid build (run 51)
=====================================

``make regrid`` on a build folder made empty by a new machine, then
``signoff run signoff/psd_top_regrid.toml --only power``, gave 83.239 mW,
release 1.6's figure. ``scripts/power_table.py`` divides sign-off's
``power/instances.tsv`` by unit and kind, using the final netlist for the
clock tree and the fan-out of each logic cell and the workload's
activity file for the gates' duty and the registers that no gate covers.

.. code-block:: text

   figures: power_mw=83.239 internal_power_mw=38.637 switching_power_mw=12.259
            leakage_power_mw=1.343 clock_power_mw=4.299 sequential_power_mw=7.587
            combinational_power_mw=10.195 macro_power_mw=61.158

The table of the specification, section 18.1, comes from this run. The ten
macros' Liberty views give 30.16 mW, all of it the 1.345 pJ that each view
charges on each clock edge, and sign-off adds 31.0 mW for them. The
standard cells take 22.08 mW, of which the mesh takes 10.3 mW with its tree.

2. Measures (runs 52 to 58)
===========================

Each row is one layout and one power run. Runs 52, 53 start from the
regrid build's placement, the others from the low-power netlist's own
floorplan; "tree" is the tree builder's aimed register clock slew
(``-max_slew``), "default" the 32.6 ps that it takes from the libraries.

===  ==========================  ============  =========  ==========  ===================
Run  Netlist                     Layout        Power mW   Hold cells  Result
===  ==========================  ============  =========  ==========  ===================
52   frozen (regrid)             tree 50       82.017     2,048       measure 4 alone
52   frozen (regrid)             tree 50,      81.952                 clusters of 40
                                 clusters 40
52   frozen (regrid)             tree 65       80.848     1,919
53   frozen (regrid)             tree 50, M6   82.581                 measure 5: worse
                                 and M7 span
54   measures 2, 3 (with new-    tree 50       80.181
     entry gate)
55   as run 54                   tree 50,      80.521                 measure 6: worse
                                 power priced
55   as run 54                   as above,     80.699                 measure 6: worse
                                 slack spent
56   as run 54                   tree 60       80.633     1,609
56   as run 54                   tree 65       79.772     1,175
57   measures 1 to 3             tree 50       62.508     2,497       reviewed: R90, R91
57   measures 1 to 3             tree 65       61.732                 scan_en settle 2.40 ns
57   measures 1 to 3             default       62.689
58   measures 2, 3               default       81.599                 without measure 1
===  ==========================  ============  =========  ==========  ===================

The figures of one recipe move by up to 1 mW from layout to layout,
nearly all in the mesh span (3.70 to 4.74 mW), whose repeaters the repair
steps size and place. The tree aim (measure 4) saved 1.0 mW in the
``mesh_clk`` tree, whose leaves drove 4.6 registers each, but the slower
edges made the ``scan_en`` tree slower and, at 50 ps, raised the hold
cells over the bar, so it was taken back. Keeping the span on M6 and M7
(measure 5) made its repeaters switch 0.54 mW more. Pricing power in
placement and repair (measure 6) from a VCD of the workload's ports drew
more power with and without spending the slack. The gate on the index
unit's new entry was dropped, since that entry loads in 81 % of the
cycles. The plan and the first layout of run 57 went to a reviewer; the
findings R90 to R96 are in the design review, section 11.

3. Sign-off (runs 59 to 61)
===========================

Run 59 is ``make lowpower`` and ``signoff run --record`` on the chosen
form: measures 1 to 3 with the regrid recipe unchanged. It passed every
check but one:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 6 pins over; worst rebuffer213/A 0.361 ns (at most 0.32)

The six pins are the first loads of the ``scan_en`` tree, driven over one
long wire by the last delay cell of the scan enable stage. The stage now
takes a driver cell of the build's choice (``SCAN_ENABLE_DRIVER``), which
the low-power build sets to BUFx4, placed behind the delay cells; the
other builds set none and their stage is unchanged. The stage alone was
run again on the routed database. Run 60 (``make lowpower-checks`` and
``--record``) and run 61 (``--release``) then gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed; worst load_slew10995/A 0.3119 ns (at most 0.32)
   PASS  goals        power_mw 63.721 (at most 80)
   PASS  slack        setup/func/SS 0.093262 ns, m_idx_tready to u_index.fifo_count_q[2]$_SDFF_PP0_/D
                      hold/func/FF 0.005399 ns, mesh_in_data[64] to u_mesh.west_stage_q[64]$_DFF_P_/D
   PASS  ir           drop/VDD 1.1377 %, 7.96 mV; drop/VSS 0.881 %, 6.17 mV
   PASS  mutants      30 of 30 caught; control 20 of 20 caught
   PASS  rtl          9108 of 9108 registers' next states proved equal to the RTL
   SIGNOFF PASS psd_top_lowpower: 29 passed

The project's checks on the build (``make lowpower-checks``): grid,
hold cells by cause (1,881, 4.84 %, all but two at input ports), drop-in
against the regrid build, floorplan on the tree stage's layout, cells
(203 SLVT, 0.52 %), mesh, scan shift (8 chains), load, capture and unload
(218,352 bits, 0 mismatches, both bad inputs refused), the four-state run
on the routed netlist, and the lockstep run (12 of 12 runs,
38,525,505 comparisons, 0 mismatches; the bad copy failed 10 of 12 runs
on a port mismatch).

The equivalence checker was given the low-power netlist against the
frozen RTL (``make equivalence-lowpower-frozen``). It found them unequal at
the ten macro clock pins, which it compares as outputs, and left the
renamed occupancy registers unpaired, so it does not decide the patch
against the frozen RTL; the lockstep run stands in.

The views (``make handoff-regrid handoff-lowpower``) and the trial of the
low-power build alone (``make handoff-trial-lowpower``, then the layout
trial and the abstract check) followed run 61. The LEF abstract is the
regrid build's byte for byte, ``scan_en`` must settle 1,777 ps before the
capture edge and hold 25.1 ps after it, and the trial top passed every
layout bar. The timing trial found one fault, in scan shift only:

.. code-block:: text

   compare_timing: FAIL m_idx_tready setup: model 4794.34 ps, flat 4809.15 ps, pessimistic by 14.81 ps
   compare_timing: lowpower shift SS: 1772 pins, 3510 checks compared, 34 without timing by rule, 1 faults
   compare_timing: lowpower func SS: 1772 pins, 3510 checks compared, 34 without timing by rule, 0 faults

The flat path runs through the port's HB1xp67 hold cell and the FIFO
count's adders to ``u_index.fifo_count_q[2]``; the functional model of the
same input agrees within 0.3 ps, and the regrid build's shift model within
0.3 ps. A model written from the shift constraints with ``scan_en`` set
to 0 instead of 1 gives the functional arc (144.0 ps at the first slew
index against 158.6 ps), and one with ``test_mode`` at 0 gives the shift
arc, so the difference comes with ``scan_en`` held high, which opens every
clock gate; flat timing with the same constraints reads the path as in
the functional mode. Section 7 finds the cause in the model writer.

The routed low-power build (``make build/psd_top_lowpower/6_final.png``
on the layout of run 61) is drawn in ``lowpower_routed.png`` beside this
record: the regrid build's floorplan, with the mesh columns at the west
and east edges and the macro columns between them.

4. CI (run 62)
==============

CI took 19 min 41 s in the rehearsal of release 1.6, all of it one step
after another, of which about 15 min were sign-off runs and 2.5 min the
speed grade's routing for the capture check. ``make ci`` now builds what
its sign-off runs read (the frozen, recovery, regrid and speed-grade
placements and both patched copies with their netlists), then runs twelve
jobs five at a time (``scripts/parallel_runs.py``, which fails when any
job fails, ``make check-parallel-bad``): the bench, coverage and mutants
of the frozen RTL and of both patched copies, the early run of all eight
builds, and the project's own checks, with the load, capture and unload
check on the frozen build's placed netlist. Run 62, ``.ci/run`` on a
clean clone of commit 1fec225 with the locked limits beside it and an empty
HOME on this machine, ended with status 0 in 801 s (13 min 21 s):

.. code-block:: text

   parallel: signoff_frozen ended with 0 after 292 s
   parallel: signoff_lowpower ended with 0 after 303 s
   parallel: early_regrid ended with 0 after 188 s
   parallel: checks ended with 0 after 716 s
   parallel: 12 of 12 runs passed

The project's own checks, one after the other in one job, are now the
longest path. The same rehearsal on commit 3c53b91, which adds the model
writer's probe (section 7) and changes documents, ended with status 0 in
767 s, 12 of 12 runs passed.

5. Before and after
====================

==================================  ================  ================
Figure                              Regrid (run 51)   Low power (60)
==================================  ================  ================
Power on the workload, TT           83.239 mW         63.721 mW
Liberty power of the macros         30.158 mW         11.254 mW
Standard cells                      22.081 mW         21.467 mW
Setup at SS, functional             +119.8 ps         +93.3 ps
Hold at FF, SS                      +4.4, +19.0 ps    +5.4, +13.2 ps
Hold cells                          1,662             1,881
Clock gates                         33                55
==================================  ================  ================

Measure 1 took 18.90 mW from the macros' views, measures 2 and 3 about
0.9 mW from the occupancy words, their tree branches and the counters,
and the layout's mesh span came out 1.0 mW higher than run 58's. The setup
cost is 26.5 ps on the worst path, which is a port path of the index
unit, untouched by the patch.

6. Release 1.7 (runs 63 and 64)
===============================

Run 63 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 32d50b0 with an empty build folder (12,070 s, one whole sign-off
run at a time, with each build's own checks), then ``make -j4 handoff`` (1,055 s).

.. code-block:: text

   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_regrid: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_tile_number: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

The artefacts of run 50 were not kept on this machine, so release 1.6 was
built again from a clean checkout of commit cf925ac (documents only after
9de7f4e): ``make eco recovery regrid fast spare tile-number``, the GDS of
each build and ``make handoff``. Against it, the seven earlier builds of
run 63 are equal byte for byte in 56 files (synthesized netlists, tree,
routed and final databases, finished DEF, final DEF, netlists and SPEF),
and their GDS files are equal once the library and structure dates are
set aside. Their hand-off views (156 files) are equal byte for byte but for the GDS files, equal without their dates, and the SPEF files, which differ only in their date line. The low-power views are those of run 61 in the same way, and the low-power LEF abstract is the regrid build's byte for byte.
The low-power build's synthesized netlist, DEF, netlist
and SPEF are equal to those of runs 60 and 61.

Run 64 went on in run 63's checkout and build folder with the trial and
the checks of release 1.6's list. ``make -k handoff-trial`` (265 s):

.. code-block:: text

   compare_timing: FAIL m_idx_tready setup: model 4794.34 ps, flat 4809.15 ps, pessimistic by 14.81 ps
   compare_timing: lowpower shift SS: 1772 pins, 3510 checks compared, 34 without timing by rule, 1 faults
   compare_timing: FAIL m_idx_tready setup: model 4855.43 ps, flat 4865.98 ps, pessimistic by 10.55 ps
   compare_timing: FAIL m_idx_tready setup: model 4885.90 ps, flat 4894.48 ps, pessimistic by 8.58 ps
   trial: every bar passed
   check_abstract: PASS
   compare_pins: PASS

The last three lines came eight, eight and five times: a trial top and
an abstract check a build, and the pins of the recovery build's abstract
against the regrid build's and of the regrid build's against the four
that share it, which are also equal to it byte for byte. Of the 72 model against flat comparisons (eight builds, three modes,
three corners), 69 found no fault; the three faults are the low-power
build's shift models at ``m_idx_tready`` setup, as in section 3 and
explained in section 7. Every build's abstract was placed, supplied and
routed in its trial top with every bar passed. The trial's bad cases
(``make -o handoff-trial-timing handoff-trial-bad``, since its
prerequisite is the failing comparison: a moved hold arc, a model derated
twice, a lost pin) were each refused, as were the check step's two bad
builds and the layout trial's faults. The drivers' and loop trials
passed, the speed grade's path tables were written from its sign-off run
and from its starting point (the regrid layout timed at 800 ps), the
three grids passed the grid check, the drop estimate ran, and the
tile-number bench passed with its seven mutants caught. The pictures were
drawn again.

7. The shift models' pessimism (run 65)
=======================================

The probe ``make handoff-model-probe`` (``tests/cases/timing/model_probe.tcl``)
times the routed low-power build in one session with the functional
model constraints of one corner, writes a model, holds the scan enable
pin of ``u_index.fifo_count_q[0]`` at 1 by case analysis, times again and
writes a second model. The flop is one of the nine endpoints that
``m_idx_tready`` reaches, not the one on the worst path. Run 65 gave, on
the layout of run 63 at each corner:

======  ==========  =====================  =============  ==============
Corner  Functional  Same, scan enable of   Shift model    Trial fault
        model (ps)  that flop at 1 (ps)    (run 63, ps)   (run 64, ps)
======  ==========  =====================  =============  ==============
SS      144.04      158.63                 158.63         14.81
TT      88.58       98.77                  98.77          10.55
FF      61.29       69.49                  69.49          8.58
======  ==========  =====================  =============  ==============

The figures are the first entry of the setup table of ``m_idx_tready``.
In both states the path report from ``m_idx_tready`` (every endpoint, up
to four paths each, and the worst path with its slews) is the same text,
so no timed path moves; the model's arc moves by what the shift model
adds. The probe fails, as it must, on a flop whose scan enable moves
nothing (``u_pool.active_q``, +0.00 ps). Further sessions, not kept as
targets, found at SS: the arc moves as much with every timing arc of that
flop disabled; the same pin held at 1 on ``fifo_count_q[1]``,
``fifo_count_q[2]`` or ``u_pool.active_q`` moves nothing; in the shift
constraints, holding the scan enable of that flop, or of
``u_index.fetch_valid_q`` before it in its chain, at 0 gives back the
functional arc; with the AND2 before ``fifo_count_q[2]`` disabled, the
arc falls to 103.25 ps, and to 107.64 ps with the pin at 1. The open
timer's model writer, given the same netlist, parasitics and shift and
functional constraints, wrote one setup figure for ``m_idx_tready`` in
both modes (116.57 ps, a scalar at the constraints' slew). These sessions
read the working folder's low-power layout, equal to run 63's.

The shift models' 8.2 to 14.6 ps on this one arc are therefore a fault of
the layout tool's model writer, which a scan enable held high on one flop
off the path sets off, and not a path of the design. The arcs err on the
pessimistic side: a top that times shift with the models reads this input
tighter than it is. The open timer's models were not taken in their place,
nor tried in the trial, since they hold scalar checks at the constraints'
slew where the views hold tables over input and clock slew. The fault
stays open, and the models are written as for every other build.

8. What was not done
====================

The gated macro clocks save power only as the macros' views count it,
which no silicon figure confirms. A gate held open changes no port, so
neither the testbench nor the lockstep run can see it; sign-off's proof
replaced the one such mutant of its draw (the counter gate's reset term
stuck, run 60), and the power table's duty of each gate is the only
check of the enables. The cause of the shift models' fault was found in
the model writer (section 7) but not mended; the open timer's writer,
the only other one tried, gives scalar checks.
