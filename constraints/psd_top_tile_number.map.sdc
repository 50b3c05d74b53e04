# ----------------------------------------------------------------------
# psd_top_tile_number.map.sdc    Budget of the tile number's spare mapping
# ----------------------------------------------------------------------

# Times in ps

# Only the synthesis that maps the tile number onto spare functions reads
# this file. Layout and sign-off read the speed grade's constraints.
source constraints/psd_top_fast.func.sdc

# In the spare build, the leaf that clocks the new flops runs 30 ps ahead
# of the mean arrival that the port budget counts from, and the spares,
# of fixed drive and a few microns apart, are slower than the sized gates
# that synthesis assumes. The new logic is therefore mapped as if
# m_idx_tready came 250 ps later than its budget, which puts it at most
# five gates from the new flops. Mapped at 120 ps, it led the counter's
# carry chain, ten gates deep, and missed setup by 48 ps at SS.
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period + 250}] [get_ports m_idx_tready]
