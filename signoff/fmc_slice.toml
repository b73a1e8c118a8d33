# ==========================================================================
# fmc_slice.toml : sign-off configuration of the slice partition
# ==========================================================================
include = "signoff/fmc_slice.limits.toml"
design = "designs/fmc_slice.json"

[files]
synth = "build/fmc_slice/synth/fmc_slice.v"
def   = "build/fmc_slice/results/final.def"
gds   = "build/fmc_slice/results/final.gds"
