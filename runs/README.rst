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

====  ========  ===========  ============  ========  =======  ========  =====  ==========  =================================
Run   Commit    Stage        WNS (ps)      TNS (ps)  Hold     Overflow  DRC    Util. (%)   Record
====  ========  ===========  ============  ========  =======  ========  =====  ==========  =================================
01    72ff9d8   synthesis    +106.6 (est.) 0         n/a      n/a       n/a    50.97       01_first_synthesis.rst
02    72ff9d8   placement    +110.8        0         n/a      n/a       0      54.5        02_first_placement.rst
03    72ff9d8   global route +61.9        0         n/a      0         n/a    54.5        03_global_route.rst
====  ========  ===========  ============  ========  =======  ========  =====  ==========  =================================

Runs 01 to 03 come from one clean build of commit 72ff9d8 (make ci-flow,
then make grt), 8 threads.
