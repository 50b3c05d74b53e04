# ======================================================================
# psd_wrap_fast.shift.sdc    Trial top constraints, speed grade, scan shift mode
# ======================================================================

# Scan shift runs at 100 MHz in every build, so the speed grade's top
# shifts as the others do.
source [file join [file dirname [info script]] psd_wrap.shift.sdc]
