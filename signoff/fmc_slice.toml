# ==========================================================================
# fmc_slice.toml : sign-off configuration of the slice partition
# ==========================================================================
include = "signoff/fmc_slice.limits.toml"
design = "designs/fmc_slice.json"

[files]
synth = "build/fmc_slice/synth/fmc_slice.v"
def   = "build/fmc_slice/results/final.def"
gds   = "build/fmc_slice/results/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fmc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fmc_slice_shift.sdc"]

# --------------------------------------------------------------------------
# Scan, added after synthesis
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
