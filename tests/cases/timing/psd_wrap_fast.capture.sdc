# ======================================================================
# psd_wrap_fast.capture.sdc    Trial top constraints, speed grade, scan capture mode
# ======================================================================

# Scan capture runs at 100 MHz in every build, so the speed grade's top
# captures as the others do.
source [file join [file dirname [info script]] psd_wrap.capture.sdc]
