# ----------------------------------------------------------------------
# psd_top.toml    Sign-off configuration of the frozen build
# ----------------------------------------------------------------------

include = ["signoff/psd_top.limits.toml", "signoff/psd_top.common.toml"]

[files]
synth = "build/psd_top/1_synth.v"
def   = "build/psd_top/6_final.def"
gds   = "build/psd_top/6_final.gds"

# ----------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
