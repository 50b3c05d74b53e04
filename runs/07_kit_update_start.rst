.. ----------------------------------------------------------------------
.. 07_kit_update_start.rst    Frozen database under the updated kit
.. ----------------------------------------------------------------------

================================================
Run 09: the frozen database under the kit update
================================================

Before the ECO changed anything, the signed-off frozen layout was timed
with the updated kit. ``make eco-start`` runs the ECO's sign-off
configuration on the frozen layout (``-D layout=psd_top``) with the groups
corners, parasitics, slack, clocks and electrical. The wires were extracted
afresh with the generated rules, whose M2 to M5 capacitance is 12% above the
kit's, at SS, TT and FF in both modes. The run was made in the working build
folder of commit a32e035 and took 8 min 52 s. All five checks passed.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      14 of 14 items passed
   PASS  clocks       22 of 22 items passed
   figures: period_ns=0.943 setup_slack_ns=0.13742 hold_slack_ns=0.004233

What moved is given in the following table, against run 07 on the same
layout with the kit's rules.

=============================  ==============  ==============  ============
Figure                         Kit (run 07)    Updated (09)    Change
=============================  ==============  ==============  ============
wire capacitance, all nets     111.86 pF       121.04 pF       +8.2%
setup, func, SS                +140.8 ps       +137.4 ps       -3.4 ps
setup, func, TT                +223.8 ps       +221.1 ps       -2.7 ps
setup, func, FF                +271.1 ps       +268.8 ps       -2.3 ps
hold, both modes, FF           +3.96 ps        +4.23 ps        +0.27 ps
hold, both modes, SS           +17.3 ps        +16.9 ps        -0.4 ps
clock latency (mean)           241.8 ps        243.5 ps        +1.8 ps
clock skew                     19.2 ps         20.6 ps         +1.3 ps
port register skew             14.0 ps         14.1 ps         +0.1 ps
clock slew at TT               31.0 ps         32.0 ps         +1.1 ps
worst data slew, SS            274.5 ps        290.2 ps        +15.7 ps
worst load, FF                 8.40 fF         8.49 fF         +0.09 fF
=============================  ==============  ==============  ============

The total wire capacitance rose 8.2% rather than 12%, because M1, M6 and M7
keep the kit's values and M6 carries about a fifth of the wire. Most paths
are dominated by cell delay, so setup lost only 2 to 4 ps. Hold at FF rose
slightly, most likely because the data paths of the worst hold ends slowed
a little more than the clock paths to their capture registers. Slew,
capacitance and port budgets stay within their limits. The worst data slew,
on the scan enable pin of a mesh east-stage flop, rose to 290.2 ps against
the limit of 320 ps. The ban count is 0, since no drive-1 SLVT cell is used
(the frozen build's dont-use list bars them) and synthesis chose no AOI or
OAI cell with five or more inputs.

The update alone therefore breaks no target. The ECO still has to run the
repair under the updated kit, since the flow's own margin of 5 ps on hold
is missed at two endpoints (4.2 ps in the flow's extraction).
