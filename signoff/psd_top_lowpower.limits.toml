# ----------------------------------------------------------------------
# psd_top_lowpower.limits.toml    Power limit of the low-power build
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Read together with psd_top.limits.toml, whose clocks, port budgets,
# drop limit, layers, macro power, outline and throughput hold unchanged.

# ----------------------------------------------------------------------
# Power on the workload at TT
# ----------------------------------------------------------------------

# The regrid build draws 83.24 mW, of which the standard cells take about
# 22.1 mW. The bound is 3.2 mW lower, about 15 % of the standard cells.
[[goal]]
figure = "power_mw"
max    = 80.0
