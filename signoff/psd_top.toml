# ----------------------------------------------------------------------
# psd_top.toml    Sign-off configuration of the implementation
# ----------------------------------------------------------------------

include = "signoff/psd_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/psd_top/1_synth.v"
def   = "build/psd_top/6_final.def"
gds   = "build/psd_top/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psd_top.shift.sdc"]

# ----------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["core_rst_n", "apb_presetn"]
modes      = ["shift"]
input_pct  = [0, 20]

[[timing.port]]
name       = ["s_pil_*", "m_bev_*", "m_idx_*", "mesh_in_*", "mesh_out_*", "apb_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
