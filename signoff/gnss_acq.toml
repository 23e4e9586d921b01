# ------------------------------------------------------------------
# gnss_acq.toml
# Sign-off configuration of the acquisition engine
# ------------------------------------------------------------------

include = ["signoff/gnss_acq.limits.toml", "signoff/gnss_acq.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/gnss_acq/synth.v"
def   = "build/gnss_acq/final.def"
gds   = "build/gnss_acq/final.gds"
