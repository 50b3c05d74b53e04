# ======================================================================
# broken_contract.sdc    Trial top that derates the block model again
# ======================================================================

# The model holds the block's derates already, so a top that derates it
# once more reads clock to output 5% early and late twice.
set block_models [get_lib_cells */psd_top]
set_timing_derate -early 0.95 -cell_delay $block_models
set_timing_derate -late  1.05 -cell_delay $block_models
