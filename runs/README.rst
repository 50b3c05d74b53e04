.. ----------------------------------------------------------------------
.. README.rst    Run table of psd_top
.. ----------------------------------------------------------------------

==============
psd_top runs
==============

1. Run table
============

Each row is one run of the flow on the full design. Timing is at the SS
corner with 5% OCV and the specification's uncertainty; before the clock
tree, clocks are ideal. Area is standard cells plus macros over the core.

===  =======  ============  =============  ========  =========  ========  ===  =========  =======================
Run  Commit   Stage         WNS (ps)       TNS (ps)  Hold (ps)  Overflow  DRC  Util. (%)  Record
===  =======  ============  =============  ========  =========  ========  ===  =========  =======================
01   72ff9d8  synthesis     +106.6 (est.)  0         n/a        n/a       n/a  50.97      01_first_synthesis.rst
02   72ff9d8  placement     +110.8         0         n/a        n/a       0    54.5       02_first_placement.rst
03   72ff9d8  global route  +61.9          0         n/a        0         n/a  54.5       03_global_route.rst
04   (b)      sign-off      +120.4         0         -132.0     0         0    56.6       04_first_signoff.rst
05   (b)      sign-off      +120.7         0         +4.7       0         0    56.9       04_first_signoff.rst
06   (c)      sign-off      +140.8         0         +4.0       0         0    57.1       04_first_signoff.rst
07   e511d06  sign-off      +140.8         0         +4.0       0         0    57.1       05_signoff_pass.rst
08   f4e0231  rebuild x2    equal to 07    0         equal      n/a       n/a  57.1       06_repeatability.rst
09   a32e035  updated kit   +137.4         0         +4.2       n/a       n/a  57.1       07_kit_update_start.rst
10   a32e035  ECO (flow)    +115.6         0         +5.1       n/a       0    57.1       08_eco.rst
11   d5a20f2  ECO sign-off  +137.4         0         +5.4       0         0    57.1       08_eco.rst
12   47017d1  sign-off x2   +140.8/+137.4  0         +4.0/+5.4  0         0    57.1       09_release.rst
13   393f586  release x2    +140.8/+137.4  0         +4.0/+5.4  0         0    57.1       09_release.rst
14   (d)      recovery      +104.7         0         +6.2       0         0    56.2       10_recovery.rst
15   (d)      recovery      +103.6         0         +5.9       0         0    56.0       10_recovery.rst
16   (d)      recovery      +117.2         0         +6.2       0         0    55.9       10_recovery.rst
17   (d)      recovery      +125.8         0         -3.5       0         0    55.7       10_recovery.rst
18   (d)      recovery      +125.8         0         +5.1       0         0    55.7       10_recovery.rst
19   (d)      recovery      +118.2         0         +5.1       0         0    55.8       10_recovery.rst
20   (d)      recovery      +106.7         0         +5.1       0         0    55.7       10_recovery.rst
21   db09cd4  sign-off      +150.9         0         +2.9       0         0    55.7       10_recovery.rst
22   (d)      recovery      +151.6         0         +5.6       0         0    55.5       10_recovery.rst
23   (d)      recovery      +148.4         0         +5.6       0         0    55.3       10_recovery.rst
24   (d)      recovery      +152.9         0         +5.2       0         0    55.6       10_recovery.rst
25   ad7a30b  sign-off      +121.9         0         +3.4       0         0    55.7       10_recovery.rst
26   7bb7280  release x3    (e)            0         (e)        0         0    (e)        11_release.rst
27   68eaf0c  release x3    (e)            0         (e)        0         0    (e)        12_release.rst
28   7515a27  release x3    (e)            0         (e)        0         0    (e)        12_release.rst
29   4e53328  trial loop    (e)            0         (e)        0         0    (e)        12_release.rst
30   963fa92  drop estim.   n/a            n/a       n/a        n/a       n/a  n/a        13_regrid.rst
31   f74eead  regrid        +120.7         0         +5.3       0         46   n/a        13_regrid.rst
32   33b283d  sign-off      +119.8         0         +4.4       0         0    55.7       13_regrid.rst
33   33b283d  sign-off      +119.8         0         +4.4       0         0    55.7       13_regrid.rst
34   3ac053f  release x4    (e)            0         (e)        0         0    (e)        13_regrid.rst
35   7221417  800 ps start  -3.6           -5.5      +4.4       n/a       n/a  55.7       14_speed_grade.rst
36   7221417  speed grade   +58.5          0         +5.4       0         0    55.3       14_speed_grade.rst
37   f4a2995  speed grade   +77.2          0         +5.5       0         0    55.1       14_speed_grade.rst
38   2be11c3  speed grade   +62.0          0         +5.8       0         0    55.1       14_speed_grade.rst
39   f279d4b  release x5    (e)            0         (e)        0         0    (e)        14_speed_grade.rst
40   (f)      spare build   +95.6          0         +5.9       0         0    55.7       15_spare_eco.rst
41   (g)      tile ECO      +55.3          0         +25.2 (h)  n/a       0    55.7       15_spare_eco.rst
42   (f)      spare build   +96.4          0         +5.3       0         0    55.7       15_spare_eco.rst
43   564a8bd  tile ECO      +56.0          0         +5.8       0         0    55.7       15_spare_eco.rst
44   5066657  spare build   +96.4          0         +5.3       0         0    55.7       15_spare_eco.rst
45   e21c987  tile ECO      +57.8          0         +5.7       0         0    55.7       15_spare_eco.rst
46   14f9787  release x7    (e)            0         (e)        0         0    (e)        15_spare_eco.rst
47   (i)      capture mode  +119.8         0         -197.8     n/a       n/a  55.7       16_capture.rst
48   9607268  scan enable   (j)            0         (j)        0         0    (j)        16_capture.rst
49   62a415d  capture sim   n/a            n/a       n/a        n/a       n/a  n/a        16_capture.rst
50   9de7f4e  release x7    (j)            0         (j)        0         0    (j)        16_capture.rst
51   cf925ac  regrid power  +119.8         0         +4.4       0         0    55.7       17_power.rst
52   (k)      tree aim      n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
53   (k)      span M6, M7   n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
54   (k)      gates 2, 3    n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
55   (k)      power priced  n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
56   (k)      tree aim      n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
57   (k)      macro gates   n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
58   (k)      gates 2, 3    n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
59   8d9ed3a  low power     +93.3          0         +5.4       0         0    55.9       17_power.rst
60   1fec225  low power     +93.3          0         +5.4       0         0    55.9       17_power.rst
61   1fec225  release bars  +93.3          0         +5.4       0         0    55.9       17_power.rst
62   1fec225  CI rehearsal  n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
63   32d50b0  release x8    (e)            0         (e)        0         0    (e)        17_power.rst
64   32d50b0  trial         n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
65   (l)      model probe   n/a            n/a       n/a        n/a       n/a  n/a        17_power.rst
66   32d50b0  rebuild x8    n/a            n/a       n/a        n/a       n/a  n/a        18_compact.rst
67   (m)      floorplans    +53.2          0         n/a        0         n/a  61.4       18_compact.rst
68   (m)      compact       +129.6         0         +6.7       0         0    62.9       18_compact.rst
69   25951e8  compact       +155.7         0         +5.5       0         0    62.9       18_compact.rst
70   833dab7  gates proof   n/a            n/a       n/a        n/a       n/a  n/a        18_compact.rst
71   a319e9b  CI rehearsal  n/a            n/a       n/a        n/a       n/a  n/a        18_compact.rst
72   26dd737  release x9    (e)            0         (e)        0         0    (e)        18_compact.rst
73   26dd737  trial         n/a            n/a       n/a        n/a       n/a  n/a        18_compact.rst
74   (n)      benches       n/a            n/a       n/a        n/a       n/a  n/a        19_crossing.rst
75   b989974  rebuild x9    n/a            n/a       n/a        n/a       n/a  n/a        19_crossing.rst
76   3616f59  rebuild x9    (o)            0         (o)        0         0    (o)        19_crossing.rst
77   (n)      stages        +97.4          0         +5.2       0         0    n/a        19_crossing.rst
78   4a97064  record x9     (o)            0         (o)        0         0    (o)        19_crossing.rst
79   4a97064  trial         n/a            n/a       n/a        n/a       n/a  n/a        19_crossing.rst
80   4a97064  CI rehearsal  n/a            n/a       n/a        n/a       n/a  n/a        19_crossing.rst
81   c2b721f  tile number   +57.7          0         +4.5       0         0    55.6       19_crossing.rst
82   c2b721f  CI rehearsal  n/a            n/a       n/a        n/a       n/a  n/a        19_crossing.rst
83   a9444bf  release x2    (o)            0         (o)        0         0    (o)        19_crossing.rst
===  =======  ============  =============  ========  =========  ========  ===  =========  =======================

(b) An earlier synthesis of the same units, before the event counters were
split, with the layout scripts as they grew toward commit 86ab8f4. (c) The frozen RTL, commit 622a949, with the layout
scripts of commit 86ab8f4. (d) The working tree between commits
f8173a5 and ad7a30b, from the recovery placement; runs 14 to 24 are timed by
the flow's own extraction, and their DRC column is the router's count. (e)
The figures of run 13 for the frozen and ECO builds, of run 25 for the
recovery build, of run 32 for the regrid build, of run 38 for the
speed grade and of runs 44 and 45 for the spare and tile-number builds,
in run 63 those of runs 50 and 61, and in run 72 those of runs 63 and
69.
(f) The work that became commit e44ac4c, before (run 40) and after (run
42) the spare flops' clocks were hung on leaves. (g) Six attempts between
commits e44ac4c and 564a8bd, timed by the flow's own extraction; the
last is given. (h) Hold on the new paths at FF. Hold is the worst of
both modes at SS and FF. Run 31 is timed by the flow's own extraction, and
its DRC column is the router's count. (i) The regrid layout of run 46
with the capture mode added at commit 7f9a68f; hold is the capture mode's
worst, on a ``scan_en`` path. (j) All seven builds with the scan enable
stage, each as its sign-off run gives it (runs/16_capture.rst, sections
3 and 6); run 50 gave every figure of run 48.
(k) Layouts of the working tree between commits cf925ac and 1fec225,
judged by sign-off's power alone (runs/17_power.rst, section 2). Run 51
is the regrid build laid out again at the commit of release 1.6, with
release 1.6's figures. Runs 59 to 61 are the low-power build; run 59
failed the slew limit on the scan enable tree, which run 60 mended.
(l) The probe script of commit 4f6a7d0 on run 63's low-power layout,
at each corner (the power recovery run record, section 7).
(m) The working tree between commits 7208f62 and 3401a12. Run 67 is the
third of three floorplans of the compact build at global route, whose
placed utilization is given; the first left 151 overflowing cells. Run 68
is its first layout with the first form of the scan enable bound, which
the review of the plan found at fault (the compact build's run record,
section 3).
(n) The working tree between commits 3c81436 and 4a97064. Run 74 is the
benches before and after the crossing mend, run 77 the changed stages
of the frozen build, the speed grade and the recovery build on run 76's
databases; its figures are the recovery build's at its finishing stage,
by the flow's own extraction. (o) Each build as its sign-off run or its
checks give it (the crossing run record, sections 3 and 4). Run 75
stopped in the recovery build's finishing stage, and run 76 was stopped
during its second whole sign-off run, after the frozen build's had failed.

Run 07 is make signoff on a clean checkout and gave SIGNOFF PASS. The file
signoff.csv beside this table is written by the sign-off command's record
option, first in that run and last in runs 78 and 81, whose figures it
holds for all nine builds; sign-off holds later runs with the release bars to it.

Runs 12 and 13 each rebuilt the frozen build and the ECO from a clean
checkout and signed off both; their figures are given as frozen/ECO. Run
13 used the release bars and is release 1.0. Run 26 rebuilt and signed off
all three builds with the release bars and is release 1.1. Runs 27 and 28
did the same and tried the hand-off views in a trial top; run 28 is
release 1.2. Run 29 timed a scan chain joined through the trial top on the
builds and views of run 28. Run 30 estimated the drop of the regular grid
on the recovery build's placement, runs 31 to 33 laid out and signed off
the regrid build in a working build folder, and run 34 rebuilt and signed
off all four builds with the release bars on a clean checkout; it is
release 1.3. Run 35 timed the regrid build's routed layout at 800 ps, runs 36 to
38 laid out and signed off the speed grade in a working build folder, and
run 39 rebuilt and signed off all five builds with the release bars on a
clean checkout; it is release 1.4. Runs 40 to 45 laid out and signed off
the spare build and the tile-number ECO in a working build folder, and run
46 rebuilt and signed off all seven builds with the release bars on a clean
checkout; it is release 1.5. Run 47 timed the capture mode on release
1.5's layouts, run 48 laid out the scan enable stage of every build and
signed off all seven in a working build folder with ``--record``, and run
49 simulated load, capture and unload on the four builds that a top
takes. Run 50 rebuilt and signed off all seven builds with the release
bars on a clean checkout, with the hand-off, the trial and the load,
capture and unload runs; it is release 1.6. Runs 51 to 58 broke the
regrid build's power down and tried the measures of the power plan, and
runs 59 to 61 signed off the low-power build in a working build folder,
run 60 with ``--record`` and run 61 with the release bars. Run 62 is the
CI rehearsal, and run 63 rebuilt and signed off all eight builds with the
release bars on a clean checkout; with run 64, the trial and the other
checks in the same checkout, it is release 1.7. Run 65 probed the model
writer on run 63's low-power layout. Run 66 built release 1.7 again on
a new machine, runs 67 to 69 laid out, reviewed and signed off the
compact build in a working build folder (run 69 with ``--record``), run
70 proved the low-power gates read as enables, and run 71 is the CI
rehearsal. Run 72 rebuilt and signed off all nine builds with the release
bars on a clean checkout, two builds laid out at a time; with run 73, the
trial and the other checks in the same checkout, it is release 1.8.
Run 74 ran the benches before and after the mend of the core register
crossing, runs 75 and 76 laid every build out again on clean checkouts
and found the faults of the new layouts, run 77 tried the fixes, run 78
rebuilt and signed off all nine builds on a clean checkout with
``--record``, without the release bars, and with run 79, the hand-off and
trial in the same checkout, and run 81, the tile-number build again in
that checkout after a fix of its spare mapping, it is release 1.9; runs
80 and 82 are the CI rehearsals, and run 83 applied the release bars to
the regrid and tile-number builds. Run 35 is the regrid layout of run 34,
so its utilization is that build's, and it was not judged for overflow or
rule checks.

Run 09 times the frozen layout of run 07 under the updated kit, without a
change. Run 10 is timed by the flow's own extraction, which reads setup
about 20 ps lower than sign-off. Runs 09 to 11 ran in a working build
folder.

Runs 01 to 03 come from one clean build of commit 72ff9d8 (make ci-flow,
then make grt), 8 threads.
