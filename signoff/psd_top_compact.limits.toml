# ----------------------------------------------------------------------
# psd_top_compact.limits.toml    Limits of the compact build
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram7_256x32 = 1.5

# ----------------------------------------------------------------------
# Clocks, functional mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name           = ["mesh_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["apb_pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------
# Clocks, scan shift mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------
# Clocks, scan capture mode: the tester's clock of the shift mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------
# Port budgets, functional mode, percent of the port's clock period
# ----------------------------------------------------------------------

[[timing.port]]
name       = ["s_pil_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["m_bev_*", "m_idx_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["mesh_in_*", "mesh_out_*"]
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name       = ["apb_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# Cycles beyond one pillar a cycle plus the collision cost, worse phase
[[goal]]
figure = "bench_ingress_excess_cycles"
max    = 0

# ----------------------------------------------------------------------
# Outline: 11 % below the 35,420 um2 fixed at RTL freeze, still 1.6:1
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 31500.0
