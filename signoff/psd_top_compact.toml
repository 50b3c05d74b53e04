# ----------------------------------------------------------------------
# psd_top_compact.toml    Sign-off of the compact build
# ----------------------------------------------------------------------

# The low-power build's settings, for its netlist laid out in the smaller
# outline. Included files cannot override one another, so the settings
# stand here in full, with the compact limits in place of the frozen
# outline's.
include = ["signoff/psd_top_compact.limits.toml", "signoff/psd_top_lowpower.limits.toml"]

# The patched copy of the RTL, the model and the bench (make lowpower-src)
design   = "build/psd_top_lowpower/src/design.json"
patience = 3

[files]
synth = "build/psd_top_compact/1_synth.v"
def   = "build/psd_top_compact/6_final.def"
gds   = "build/psd_top_compact/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psd_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/psd_top.shift.sdc", "constraints/psd_top.capture.sdc"]

# ----------------------------------------------------------------------
# Recovery floor of the low-power netlist, functional mode at SS
# ----------------------------------------------------------------------

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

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
name       = ["s_pil_*"]
modes      = ["shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["m_bev_*", "m_idx_*"]
modes      = ["shift", "capture"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["mesh_in_*", "mesh_out_*"]
modes      = ["shift", "capture"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name       = ["apb_*"]
modes      = ["shift", "capture"]
input_pct  = [0, 50]
output_pct = [0, 50]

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
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is ignored"

[[allow]]
what   = "constant_output"
names  = ["m_idx_tdata[24]", "m_idx_tdata[25]", "m_idx_tdata[26]", "m_idx_tdata[27]", "m_idx_tdata[28]", "m_idx_tdata[29]", "m_idx_tdata[30]", "m_idx_tdata[31]"]
reason = "the index beat's top byte is zero by definition of the index stream format"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "both reset ports are asserted asynchronously and pass their domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["capture"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds both resets inactive from the first shift edge to the last, so in the capture cycle they are static inputs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request", "u_cdc.acknowledge_q", "u_core_rst_sync.second_q"]
reason = "four-phase request and acknowledge between apb_pclk and core_clk, and the core reset state seen by the APB side"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_offset", "u_regs.request_clear", "u_cdc.snapshot_q"]
reason = "held by the sending side from before the request rises until the acknowledge has returned"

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
# What the build keeps of the regrid build
# ----------------------------------------------------------------------

# Outline and pin places are the compact floorplan's own, and the grid is
# held by scripts/check_grid.py against the compact plan.
[frozen]
start  = "build/psd_top_regrid/6_final.def"
keep   = ["ports", "pin_order"]
reason = "a top that takes the compact build in place of the regrid build keeps its ports and the order of the pins along each edge, so its buses need no new order"

# ----------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in clock tree order after the tree is built"
