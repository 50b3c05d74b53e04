# ----------------------------------------------------------------------
# psd_top_regrid.toml    Sign-off configuration of the regrid build
# ----------------------------------------------------------------------

include = ["signoff/psd_top.limits.toml", "signoff/psd_top.common.toml"]

[files]
synth = "build/psd_top/1_synth.v"
def   = "build/psd_top_regrid/6_final.def"
gds   = "build/psd_top_regrid/6_final.gds"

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
# What the build keeps of the ECO build
# ----------------------------------------------------------------------

# Macro places and rows are held by scripts/check_dropin.py, and the grid
# by scripts/check_grid.py.
[frozen]
start  = "build/psd_top_eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the regrid build keeps the ECO build's ports, signal pins, pin order and outline so that a top keeps its signal routing, and replaces the supply straps by a regular grid of 47 VDD and 47 VSS M9 straps, which changes the supply pins"

# ----------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in clock tree order after the tree is built"
