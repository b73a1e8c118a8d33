# ==========================================================================
# fmc_top.toml : sign-off configuration of the top level
# ==========================================================================
include = "signoff/fmc_top.limits.toml"
design = "design.json"

[files]
synth = "build/fmc_top/results/1_synth.v"
def   = "build/fmc_top/results/final.def"
gds   = "build/fmc_top/results/final.gds"
