# ==========================================================================
# fmc_top.toml : sign-off configuration of the top level
# ==========================================================================
include = "signoff/fmc_top.limits.toml"
design = "design.json"

[files]
synth = "build/fmc_top/synth/fmc_top.v"
def   = "build/fmc_top/results/final.def"
gds   = "build/fmc_top/results/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fmc_slice"
lef  = "build/fmc_slice/abstract/fmc_slice.lef"
gds  = "build/fmc_slice/results/final.gds"
lib  = { slow = "build/fmc_slice/abstract/fmc_slice_slow.lib", typical = "build/fmc_slice/abstract/fmc_slice_typical.lib", fast = "build/fmc_slice/abstract/fmc_slice_fast.lib" }

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fmc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fmc_top_shift.sdc"]

# --------------------------------------------------------------------------
# Scan, added after synthesis
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
