# ==========================================================================
# fmc_top_eco.toml : sign-off of the top after the release 1.3 ECO
# ==========================================================================
include = ["signoff/fmc_top.limits.toml", "signoff/fmc_top.shared.toml", "signoff/fmc_top_eco.frozen.toml"]
design = "designs/fmc_top_eco.json"

# files.synth is the patched RTL synthesized with the flow's settings, so
# that equiv compares the ECO'd layout with it.
[files]
synth = "build/eco/synth/fmc_top.v"
def   = "build/eco/fmc_top/results/final.def"
gds   = "build/eco/fmc_top/results/final.gds"

