# ----------------------------------------------------------------------
# psd_top.toml    Sign-off configuration of the frozen build
# ----------------------------------------------------------------------

include = ["signoff/psd_top.limits.toml", "signoff/psd_top.common.toml"]

[files]
synth = "build/psd_top/1_synth.v"
def   = "build/psd_top/6_final.def"
gds   = "build/psd_top/6_final.gds"
