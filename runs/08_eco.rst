.. ----------------------------------------------------------------------
.. 08_eco.rst    Kit-update ECO trials and first sign-off
.. ----------------------------------------------------------------------

=============================================
Runs 10 and 11: the kit-update ECO
=============================================

The ECO stage (``make eco``) starts from the frozen build's routed
database, adds the generated ban list to the dont-use list, takes the
updated layer values and extraction rules, replaces banned instances and
repairs on extracted wires with the frozen build's margins (15 ps setup,
5 ps hold). Each trial took under 30 s on 8 threads, in the working build
folder of the commits named.

Run 10, first trial (before commit 4378815)
===========================================

The first trial ran one repair with the scan enable released, as the
frozen build's routing stage repairs hold. Two faults showed.

* With the enable released, the functional mode times ``scan_en``, which is
  clocked by ``core_clk``, into the scan inputs of ``apb_pclk`` registers as
  data. The repair read setup at -6,245 ps and called the clock out of
  reach. Nothing was changed for it, but a repair that sees false misses
  can spend cells on them.
* The hold repair padded every end that met the 5 ps margin narrowly, not
  only the two ends under it.

.. code-block:: text

   Routed: setup slack -6245.428, total -48816313.122, hold slack 4.174
   Found 2 endpoints with hold violations.
       final |     339 |    1475 |  +0.6% |   6.846 | u_regs.scratch_q[13]/D
   check_eco: 1817 of 43417 standard cells changed (4.18%)

The fix has two passes. Slew, capacitance and setup are repaired with the
scan enable held low, and hold alone with it released and its own paths
left out meanwhile. The hold pass pads only ends that miss the margin.

Run 10, second trial (commit a32e035)
======================================

.. code-block:: text

   eco_start: fast   setup  256.3 ps  hold   4.2 ps
   eco: 0 banned instances replaced
   Found 2 endpoints with hold violations.
       final |       0 |       2 |  +0.0% |   5.062 | u_bank1.s3_data[235]/SI
   eco_final: fast   setup  256.3 ps  hold   5.1 ps
   eco: 0 router violations
   check_eco: 2 of 43417 standard cells changed (0.00%), 0 banned

The two BUFx2 hold buffers sit on the scan inputs of
``u_occupancy.occupied_q[175]`` and ``u_occupancy.occupied_q[192]``, the
worst hold ends of run 07. Routing rewired 5 nets. The before-and-after
figures are given in the following table (flow extraction with the updated
rules).

=========================  ===========  ===========
Figure                     Start        ECO
=========================  ===========  ===========
setup, SS                  +115.6 ps    +115.6 ps
hold, FF, both modes       +4.2 ps      +5.1 ps
hold, SS, both modes       +15.2 ps     +15.2 ps
cells added                             2
cells removed, resized,                 0
moved
banned instances           0            0
=========================  ===========  ===========

Run 11, first sign-off of the ECO (commit d5a20f2)
==================================================

``make signoff-eco`` on the working build folder ran the project's ECO
checks (change count, ban, kit rules, cell mix, mesh stages, scan shift and
four-state run on the ECO netlist), which passed, and the ECO's sign-off
configuration, which gave 29 checks passed and one failed.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for psd_top_eco: run once with --record, and commit it
   figures: setup_slack_ns=0.13742 hold_slack_ns=0.005367 power_mw=84.499 eco_changed_pct=0.0046065
   SIGNOFF FAIL psd_top_eco (not signed off): 29 passed; failed: record

The picture ``eco_routed.png`` beside this record shows the routed ECO
build; it cannot be told apart from the frozen build's at this scale.

The record check has nothing to compare until the ECO's figures are
recorded; the release run records them from a clean checkout. Every other
check passed, with hold at FF raised from 4.2 ps (run 09) to 5.4 ps.
