# ----------------------------------------------------------------------
# hold_repair.tcl    Hold repair hook run with laypnr
# ----------------------------------------------------------------------

# laypnr's hold repair also pads ends that already meet the margin, for
# coupling and variation (RSZ-9495). -hold_missed_only keeps the repair to
# the margin that the flow gives, as in the ECO.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
