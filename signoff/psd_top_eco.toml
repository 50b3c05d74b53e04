# ----------------------------------------------------------------------
# psd_top_eco.toml    Sign-off configuration of the kit-update ECO
# ----------------------------------------------------------------------

include = ["signoff/psd_top.limits.toml", "signoff/psd_top.common.toml"]

# The same configuration times the frozen layout under the updated kit
# with -D layout=psd_top.
[vars]
layout = "psd_top_eco"

[files]
synth = "build/psd_top/1_synth.v"
def   = "build/$layout/6_final.def"
gds   = "build/$layout/6_final.gds"

# ----------------------------------------------------------------------
# Updated kit: 12% more capacitance on M2 to M5
# ----------------------------------------------------------------------

[[corner]]
name = "SS"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit/rcx_patterns.rules"

# ----------------------------------------------------------------------
# Start database and what the ECO keeps
# ----------------------------------------------------------------------

[frozen]
start  = "build/psd_top/6_final.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "the ECO repairs the routed frozen build under the updated kit and keeps its macros, pins, outline and power grid"

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------

# The command gives no figure for banned instances, so scripts/check_eco.py
# counts them on the final layout and make signoff fails on any.

# Standard cells added, removed, resized or moved, in percent of the
# start database's 43,417 standard cells (taps, fill and decap left out)
[[goal]]
figure = "eco_changed_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / 43417"
max    = 10

# ----------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
