# ----------------------------------------------------------------------
# psd_top_recovery.toml    Sign-off configuration of the recovery build
# ----------------------------------------------------------------------

include = ["signoff/psd_top.limits.toml", "signoff/psd_top.common.toml"]

[files]
synth = "build/psd_top/1_synth.v"
def   = "build/psd_top_recovery/6_final.def"
gds   = "build/psd_top_recovery/6_final.gds"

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

# Macro places and rows are held by scripts/check_dropin.py.
[frozen]
start  = "build/psd_top_eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "the recovery build drops in for the ECO build, so it keeps its ports, pins, outline and power straps"

# ----------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in clock tree order after the tree is built"
