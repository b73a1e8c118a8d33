# ==========================================================================
# fmc_top.toml : sign-off configuration of the top level
# ==========================================================================
include = ["signoff/fmc_top.limits.toml", "signoff/fmc_top.shared.toml"]
design = "design.json"

[files]
synth = "build/fmc_top/synth/fmc_top.v"
def   = "build/fmc_top/results/final.def"
gds   = "build/fmc_top/results/final.gds"
