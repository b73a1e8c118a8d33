# ==========================================================================
# fmc_slice.toml : sign-off configuration of the slice partition
# ==========================================================================
include = "signoff/fmc_slice.limits.toml"
design = "designs/fmc_slice.json"

[files]
synth = "build/fmc_slice/synth/fmc_slice.v"
def   = "build/fmc_slice/results/final.def"
gds   = "build/fmc_slice/results/final.gds"


[[macro]]
name = "fakeram_256x128"

# --------------------------------------------------------------------------
# Port budgets, derived in the budget document
# --------------------------------------------------------------------------
# The first entry holds for every port and the later ones widen it for
# their group, to the revised budgets (ns): the largest minimum over the
# corners and the maximum.
[[timing.port]]
name      = "*"
input_ns  = [0.305, 0.395]
output_ns = [0.09, 0.33]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "upd_*"
input_ns  = [0.09, 0.55]
output_ns = [0.09, 0.33]

[[timing.port]]
name      = "evt_*"
input_ns  = [0.09, 0.395]
output_ns = [-0.065, 0.575]

[[timing.port]]
name      = "now*"
input_ns  = [0.08, 0.55]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.115, 0.55]

[[timing.port]]
name      = "stat_*"
output_ns = [0.065, 0.525]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.305, 0.51]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.11, 0.53]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.085, 0.525]

# --------------------------------------------------------------------------
# Outputs held at 0 by the word layout
# --------------------------------------------------------------------------
# The slice field [244:243] of a record is filled in by the top, [253] is
# zero and [254] is the low bit of kind, which is 0 for every word that a
# slice sends.
[[allow]]
what   = "constant_output"
names  = ["evt_data[243]", "evt_data[244]", "evt_data[253]", "evt_data[254]"]
reason = "export word layout: slice field set at the top, bit 253 zero, kind 0 or 2 from a slice"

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

# --------------------------------------------------------------------------
# Power with the SRAM clocks gated
# --------------------------------------------------------------------------
# Release 1.4 gates every SRAM clock on its access, and the slice's own
# workload read 21.02 mW against 34.33 mW with free-running SRAM clocks.
# The goal keeps that saving, with 2% for layout changes.
[[goal]]
figure = "power_mw"
max    = 21.5
