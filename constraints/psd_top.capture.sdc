# ----------------------------------------------------------------------
# psd_top.capture.sdc    Scan capture mode constraints
# ----------------------------------------------------------------------

# Times in ps, loads in fF

# Read after the shift mode's constraints, which give the tester's clocks,
# the port timing, test_mode, the resets and the crossings. This file
# states only what differs in the capture cycle of a stuck-at test.

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The tester lowers scan_en after the last shift edge and raises it again
# after the capture pulse, so the capture mode times scan_en from its port
# to every scan flop and clock gate, from the shift mode's input delays: at
# most half a tester period after each clock's mean arrival, and never
# before it.
unset_case_analysis [get_ports scan_en]
