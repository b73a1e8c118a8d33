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

# --------------------------------------------------------------------------
# Allowed structure
# --------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["desc_data[140]", "desc_data[141]", "desc_data[142]",
          "desc_data[143]", "desc_data[144]", "desc_data[145]",
          "desc_data[146]", "desc_data[147]", "desc_data[148]",
          "desc_data[149]", "desc_data[150]", "desc_data[151]",
          "desc_data[152]", "desc_data[153]", "desc_data[154]",
          "desc_data[155]", "desc_data[156]", "desc_data[157]",
          "desc_data[158]", "desc_data[159]", "desc_data[160]",
          "desc_data[161]", "desc_data[162]", "desc_data[163]",
          "desc_data[164]", "desc_data[165]", "desc_data[166]",
          "desc_data[167]", "desc_data[168]", "desc_data[169]",
          "desc_data[170]", "desc_data[171]", "desc_data[172]",
          "desc_data[173]", "desc_data[174]", "desc_data[175]",
          "desc_data[176]", "desc_data[177]", "desc_data[178]",
          "desc_data[179]", "desc_data[180]", "desc_data[181]",
          "desc_data[182]", "desc_data[183]", "desc_data[184]",
          "desc_data[185]", "desc_data[186]", "desc_data[187]",
          "desc_data[188]", "desc_data[189]", "desc_data[190]",
          "desc_data[191]"]
reason = "desc_data[191:140] is reserved and ignored by the descriptor port, as the interface specification states"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# The feed points below are generated: flow/top/bump_sources.tcl (make
# top-bumps) wrote them from the routed top of 6e97901, with 12 x 6 bumps
# at a 40 um pitch and 20 um pads, each fed at three points along every
# M9 strap of its own net under the pad.
[power]
sources.VDD = [
  ["M9", 28.796, 13.618],
  ["M9", 28.796, 20.285],
  ["M9", 28.796, 26.952],
  ["M9", 18.796, 13.618],
  ["M9", 18.796, 20.285],
  ["M9", 18.796, 26.952],
  ["M9", 108.796, 13.618],
  ["M9", 108.796, 20.285],
  ["M9", 108.796, 26.952],
  ["M9", 98.796, 13.618],
  ["M9", 98.796, 20.285],
  ["M9", 98.796, 26.952],
  ["M9", 188.796, 13.618],
  ["M9", 188.796, 20.285],
  ["M9", 188.796, 26.952],
  ["M9", 178.796, 13.618],
  ["M9", 178.796, 20.285],
  ["M9", 178.796, 26.952],
  ["M9", 268.796, 13.618],
  ["M9", 268.796, 20.285],
  ["M9", 268.796, 26.952],
  ["M9", 258.796, 13.618],
  ["M9", 258.796, 20.285],
  ["M9", 258.796, 26.952],
  ["M9", 348.796, 13.618],
  ["M9", 348.796, 20.285],
  ["M9", 348.796, 26.952],
  ["M9", 338.796, 13.618],
  ["M9", 338.796, 20.285],
  ["M9", 338.796, 26.952],
  ["M9", 428.796, 13.618],
  ["M9", 428.796, 20.285],
  ["M9", 428.796, 26.952],
  ["M9", 418.796, 13.618],
  ["M9", 418.796, 20.285],
  ["M9", 418.796, 26.952],
  ["M9", 68.796, 53.618],
  ["M9", 68.796, 60.285],
  ["M9", 68.796, 66.952],
  ["M9", 58.796, 53.618],
  ["M9", 58.796, 60.285],
  ["M9", 58.796, 66.952],
  ["M9", 148.796, 53.618],
  ["M9", 148.796, 60.285],
  ["M9", 148.796, 66.952],
  ["M9", 138.796, 53.618],
  ["M9", 138.796, 60.285],
  ["M9", 138.796, 66.952],
  ["M9", 228.796, 53.618],
  ["M9", 228.796, 60.285],
  ["M9", 228.796, 66.952],
  ["M9", 218.796, 53.618],
  ["M9", 218.796, 60.285],
  ["M9", 218.796, 66.952],
  ["M9", 308.796, 53.618],
  ["M9", 308.796, 60.285],
  ["M9", 308.796, 66.952],
  ["M9", 298.796, 53.618],
  ["M9", 298.796, 60.285],
  ["M9", 298.796, 66.952],
  ["M9", 388.796, 53.618],
  ["M9", 388.796, 60.285],
  ["M9", 388.796, 66.952],
  ["M9", 378.796, 53.618],
  ["M9", 378.796, 60.285],
  ["M9", 378.796, 66.952],
  ["M9", 468.796, 53.618],
  ["M9", 468.796, 60.285],
  ["M9", 468.796, 66.952],
  ["M9", 458.796, 53.618],
  ["M9", 458.796, 60.285],
  ["M9", 458.796, 66.952],
  ["M9", 28.796, 93.618],
  ["M9", 28.796, 100.285],
  ["M9", 28.796, 106.952],
  ["M9", 18.796, 93.618],
  ["M9", 18.796, 100.285],
  ["M9", 18.796, 106.952],
  ["M9", 108.796, 93.618],
  ["M9", 108.796, 100.285],
  ["M9", 108.796, 106.952],
  ["M9", 98.796, 93.618],
  ["M9", 98.796, 100.285],
  ["M9", 98.796, 106.952],
  ["M9", 188.796, 93.618],
  ["M9", 188.796, 100.285],
  ["M9", 188.796, 106.952],
  ["M9", 178.796, 93.618],
  ["M9", 178.796, 100.285],
  ["M9", 178.796, 106.952],
  ["M9", 268.796, 93.618],
  ["M9", 268.796, 100.285],
  ["M9", 268.796, 106.952],
  ["M9", 258.796, 93.618],
  ["M9", 258.796, 100.285],
  ["M9", 258.796, 106.952],
  ["M9", 348.796, 93.618],
  ["M9", 348.796, 100.285],
  ["M9", 348.796, 106.952],
  ["M9", 338.796, 93.618],
  ["M9", 338.796, 100.285],
  ["M9", 338.796, 106.952],
  ["M9", 428.796, 93.618],
  ["M9", 428.796, 100.285],
  ["M9", 428.796, 106.952],
  ["M9", 418.796, 93.618],
  ["M9", 418.796, 100.285],
  ["M9", 418.796, 106.952],
  ["M9", 68.796, 133.618],
  ["M9", 68.796, 140.285],
  ["M9", 68.796, 146.952],
  ["M9", 58.796, 133.618],
  ["M9", 58.796, 140.285],
  ["M9", 58.796, 146.952],
  ["M9", 148.796, 133.618],
  ["M9", 148.796, 140.285],
  ["M9", 148.796, 146.952],
  ["M9", 138.796, 133.618],
  ["M9", 138.796, 140.285],
  ["M9", 138.796, 146.952],
  ["M9", 228.796, 133.618],
  ["M9", 228.796, 140.285],
  ["M9", 228.796, 146.952],
  ["M9", 218.796, 133.618],
  ["M9", 218.796, 140.285],
  ["M9", 218.796, 146.952],
  ["M9", 308.796, 133.618],
  ["M9", 308.796, 140.285],
  ["M9", 308.796, 146.952],
  ["M9", 298.796, 133.618],
  ["M9", 298.796, 140.285],
  ["M9", 298.796, 146.952],
  ["M9", 388.796, 133.618],
  ["M9", 388.796, 140.285],
  ["M9", 388.796, 146.952],
  ["M9", 378.796, 133.618],
  ["M9", 378.796, 140.285],
  ["M9", 378.796, 146.952],
  ["M9", 468.796, 133.618],
  ["M9", 468.796, 140.285],
  ["M9", 468.796, 146.952],
  ["M9", 458.796, 133.618],
  ["M9", 458.796, 140.285],
  ["M9", 458.796, 146.952],
  ["M9", 28.796, 173.618],
  ["M9", 28.796, 180.285],
  ["M9", 28.796, 186.952],
  ["M9", 18.796, 173.618],
  ["M9", 18.796, 180.285],
  ["M9", 18.796, 186.952],
  ["M9", 108.796, 173.618],
  ["M9", 108.796, 180.285],
  ["M9", 108.796, 186.952],
  ["M9", 98.796, 173.618],
  ["M9", 98.796, 180.285],
  ["M9", 98.796, 186.952],
  ["M9", 188.796, 173.618],
  ["M9", 188.796, 180.285],
  ["M9", 188.796, 186.952],
  ["M9", 178.796, 173.618],
  ["M9", 178.796, 180.285],
  ["M9", 178.796, 186.952],
  ["M9", 268.796, 173.618],
  ["M9", 268.796, 180.285],
  ["M9", 268.796, 186.952],
  ["M9", 258.796, 173.618],
  ["M9", 258.796, 180.285],
  ["M9", 258.796, 186.952],
  ["M9", 348.796, 173.618],
  ["M9", 348.796, 180.285],
  ["M9", 348.796, 186.952],
  ["M9", 338.796, 173.618],
  ["M9", 338.796, 180.285],
  ["M9", 338.796, 186.952],
  ["M9", 428.796, 173.618],
  ["M9", 428.796, 180.285],
  ["M9", 428.796, 186.952],
  ["M9", 418.796, 173.618],
  ["M9", 418.796, 180.285],
  ["M9", 418.796, 186.952],
  ["M9", 68.796, 213.618],
  ["M9", 68.796, 220.285],
  ["M9", 68.796, 226.952],
  ["M9", 58.796, 213.618],
  ["M9", 58.796, 220.285],
  ["M9", 58.796, 226.952],
  ["M9", 148.796, 213.618],
  ["M9", 148.796, 220.285],
  ["M9", 148.796, 226.952],
  ["M9", 138.796, 213.618],
  ["M9", 138.796, 220.285],
  ["M9", 138.796, 226.952],
  ["M9", 228.796, 213.618],
  ["M9", 228.796, 220.285],
  ["M9", 228.796, 226.952],
  ["M9", 218.796, 213.618],
  ["M9", 218.796, 220.285],
  ["M9", 218.796, 226.952],
  ["M9", 308.796, 213.618],
  ["M9", 308.796, 220.285],
  ["M9", 308.796, 226.952],
  ["M9", 298.796, 213.618],
  ["M9", 298.796, 220.285],
  ["M9", 298.796, 226.952],
  ["M9", 388.796, 213.618],
  ["M9", 388.796, 220.285],
  ["M9", 388.796, 226.952],
  ["M9", 378.796, 213.618],
  ["M9", 378.796, 220.285],
  ["M9", 378.796, 226.952],
  ["M9", 468.796, 213.618],
  ["M9", 468.796, 220.285],
  ["M9", 468.796, 226.952],
  ["M9", 458.796, 213.618],
  ["M9", 458.796, 220.285],
  ["M9", 458.796, 226.952]
]
sources.VSS = [
  ["M9", 63.796, 13.618],
  ["M9", 63.796, 20.285],
  ["M9", 63.796, 26.952],
  ["M9", 53.796, 13.618],
  ["M9", 53.796, 20.285],
  ["M9", 53.796, 26.952],
  ["M9", 143.796, 13.618],
  ["M9", 143.796, 20.285],
  ["M9", 143.796, 26.952],
  ["M9", 133.796, 13.618],
  ["M9", 133.796, 20.285],
  ["M9", 133.796, 26.952],
  ["M9", 223.796, 13.618],
  ["M9", 223.796, 20.285],
  ["M9", 223.796, 26.952],
  ["M9", 213.796, 13.618],
  ["M9", 213.796, 20.285],
  ["M9", 213.796, 26.952],
  ["M9", 303.796, 13.618],
  ["M9", 303.796, 20.285],
  ["M9", 303.796, 26.952],
  ["M9", 293.796, 13.618],
  ["M9", 293.796, 20.285],
  ["M9", 293.796, 26.952],
  ["M9", 383.796, 13.618],
  ["M9", 383.796, 20.285],
  ["M9", 383.796, 26.952],
  ["M9", 373.796, 13.618],
  ["M9", 373.796, 20.285],
  ["M9", 373.796, 26.952],
  ["M9", 463.796, 13.618],
  ["M9", 463.796, 20.285],
  ["M9", 463.796, 26.952],
  ["M9", 453.796, 13.618],
  ["M9", 453.796, 20.285],
  ["M9", 453.796, 26.952],
  ["M9", 23.796, 53.618],
  ["M9", 23.796, 60.285],
  ["M9", 23.796, 66.952],
  ["M9", 13.796, 53.618],
  ["M9", 13.796, 60.285],
  ["M9", 13.796, 66.952],
  ["M9", 103.796, 53.618],
  ["M9", 103.796, 60.285],
  ["M9", 103.796, 66.952],
  ["M9", 93.796, 53.618],
  ["M9", 93.796, 60.285],
  ["M9", 93.796, 66.952],
  ["M9", 183.796, 53.618],
  ["M9", 183.796, 60.285],
  ["M9", 183.796, 66.952],
  ["M9", 173.796, 53.618],
  ["M9", 173.796, 60.285],
  ["M9", 173.796, 66.952],
  ["M9", 263.796, 53.618],
  ["M9", 263.796, 60.285],
  ["M9", 263.796, 66.952],
  ["M9", 253.796, 53.618],
  ["M9", 253.796, 60.285],
  ["M9", 253.796, 66.952],
  ["M9", 343.796, 53.618],
  ["M9", 343.796, 60.285],
  ["M9", 343.796, 66.952],
  ["M9", 333.796, 53.618],
  ["M9", 333.796, 60.285],
  ["M9", 333.796, 66.952],
  ["M9", 423.796, 53.618],
  ["M9", 423.796, 60.285],
  ["M9", 423.796, 66.952],
  ["M9", 413.796, 53.618],
  ["M9", 413.796, 60.285],
  ["M9", 413.796, 66.952],
  ["M9", 63.796, 93.618],
  ["M9", 63.796, 100.285],
  ["M9", 63.796, 106.952],
  ["M9", 53.796, 93.618],
  ["M9", 53.796, 100.285],
  ["M9", 53.796, 106.952],
  ["M9", 143.796, 93.618],
  ["M9", 143.796, 100.285],
  ["M9", 143.796, 106.952],
  ["M9", 133.796, 93.618],
  ["M9", 133.796, 100.285],
  ["M9", 133.796, 106.952],
  ["M9", 223.796, 93.618],
  ["M9", 223.796, 100.285],
  ["M9", 223.796, 106.952],
  ["M9", 213.796, 93.618],
  ["M9", 213.796, 100.285],
  ["M9", 213.796, 106.952],
  ["M9", 303.796, 93.618],
  ["M9", 303.796, 100.285],
  ["M9", 303.796, 106.952],
  ["M9", 293.796, 93.618],
  ["M9", 293.796, 100.285],
  ["M9", 293.796, 106.952],
  ["M9", 383.796, 93.618],
  ["M9", 383.796, 100.285],
  ["M9", 383.796, 106.952],
  ["M9", 373.796, 93.618],
  ["M9", 373.796, 100.285],
  ["M9", 373.796, 106.952],
  ["M9", 463.796, 93.618],
  ["M9", 463.796, 100.285],
  ["M9", 463.796, 106.952],
  ["M9", 453.796, 93.618],
  ["M9", 453.796, 100.285],
  ["M9", 453.796, 106.952],
  ["M9", 23.796, 133.618],
  ["M9", 23.796, 140.285],
  ["M9", 23.796, 146.952],
  ["M9", 13.796, 133.618],
  ["M9", 13.796, 140.285],
  ["M9", 13.796, 146.952],
  ["M9", 103.796, 133.618],
  ["M9", 103.796, 140.285],
  ["M9", 103.796, 146.952],
  ["M9", 93.796, 133.618],
  ["M9", 93.796, 140.285],
  ["M9", 93.796, 146.952],
  ["M9", 183.796, 133.618],
  ["M9", 183.796, 140.285],
  ["M9", 183.796, 146.952],
  ["M9", 173.796, 133.618],
  ["M9", 173.796, 140.285],
  ["M9", 173.796, 146.952],
  ["M9", 263.796, 133.618],
  ["M9", 263.796, 140.285],
  ["M9", 263.796, 146.952],
  ["M9", 253.796, 133.618],
  ["M9", 253.796, 140.285],
  ["M9", 253.796, 146.952],
  ["M9", 343.796, 133.618],
  ["M9", 343.796, 140.285],
  ["M9", 343.796, 146.952],
  ["M9", 333.796, 133.618],
  ["M9", 333.796, 140.285],
  ["M9", 333.796, 146.952],
  ["M9", 423.796, 133.618],
  ["M9", 423.796, 140.285],
  ["M9", 423.796, 146.952],
  ["M9", 413.796, 133.618],
  ["M9", 413.796, 140.285],
  ["M9", 413.796, 146.952],
  ["M9", 63.796, 173.618],
  ["M9", 63.796, 180.285],
  ["M9", 63.796, 186.952],
  ["M9", 53.796, 173.618],
  ["M9", 53.796, 180.285],
  ["M9", 53.796, 186.952],
  ["M9", 143.796, 173.618],
  ["M9", 143.796, 180.285],
  ["M9", 143.796, 186.952],
  ["M9", 133.796, 173.618],
  ["M9", 133.796, 180.285],
  ["M9", 133.796, 186.952],
  ["M9", 223.796, 173.618],
  ["M9", 223.796, 180.285],
  ["M9", 223.796, 186.952],
  ["M9", 213.796, 173.618],
  ["M9", 213.796, 180.285],
  ["M9", 213.796, 186.952],
  ["M9", 303.796, 173.618],
  ["M9", 303.796, 180.285],
  ["M9", 303.796, 186.952],
  ["M9", 293.796, 173.618],
  ["M9", 293.796, 180.285],
  ["M9", 293.796, 186.952],
  ["M9", 383.796, 173.618],
  ["M9", 383.796, 180.285],
  ["M9", 383.796, 186.952],
  ["M9", 373.796, 173.618],
  ["M9", 373.796, 180.285],
  ["M9", 373.796, 186.952],
  ["M9", 463.796, 173.618],
  ["M9", 463.796, 180.285],
  ["M9", 463.796, 186.952],
  ["M9", 453.796, 173.618],
  ["M9", 453.796, 180.285],
  ["M9", 453.796, 186.952],
  ["M9", 23.796, 213.618],
  ["M9", 23.796, 220.285],
  ["M9", 23.796, 226.952],
  ["M9", 13.796, 213.618],
  ["M9", 13.796, 220.285],
  ["M9", 13.796, 226.952],
  ["M9", 103.796, 213.618],
  ["M9", 103.796, 220.285],
  ["M9", 103.796, 226.952],
  ["M9", 93.796, 213.618],
  ["M9", 93.796, 220.285],
  ["M9", 93.796, 226.952],
  ["M9", 183.796, 213.618],
  ["M9", 183.796, 220.285],
  ["M9", 183.796, 226.952],
  ["M9", 173.796, 213.618],
  ["M9", 173.796, 220.285],
  ["M9", 173.796, 226.952],
  ["M9", 263.796, 213.618],
  ["M9", 263.796, 220.285],
  ["M9", 263.796, 226.952],
  ["M9", 253.796, 213.618],
  ["M9", 253.796, 220.285],
  ["M9", 253.796, 226.952],
  ["M9", 343.796, 213.618],
  ["M9", 343.796, 220.285],
  ["M9", 343.796, 226.952],
  ["M9", 333.796, 213.618],
  ["M9", 333.796, 220.285],
  ["M9", 333.796, 226.952],
  ["M9", 423.796, 213.618],
  ["M9", 423.796, 220.285],
  ["M9", 423.796, 226.952],
  ["M9", 413.796, 213.618],
  ["M9", 413.796, 220.285],
  ["M9", 413.796, 226.952]
]
