# ----------------------------------------------------------------------
# psd_top_fast.func.sdc    Functional mode constraints of the 1.25 GHz grade
# ----------------------------------------------------------------------

# Times in ps, loads in fF

# The core clock runs at 800 ps with a setup uncertainty of 3 %. Every
# other clock, budget and exception is as in the other builds'
# functional constraints.
set grade_core_period            800
set grade_core_setup_uncertainty 24.0
source constraints/psd_top.func.sdc   ;# the other builds' functional constraints
