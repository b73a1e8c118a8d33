# ==========================================================================
# fmc_top.shared.toml : macros, modes and feed points of the top
# ==========================================================================
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fmc_slice"
lef  = "$build/fmc_slice/abstract/fmc_slice.lef"
gds  = "$build/fmc_slice/results/final.gds"
lib  = { slow = "$build/fmc_slice/abstract/fmc_slice_slow.lib", typical = "$build/fmc_slice/abstract/fmc_slice_typical.lib", fast = "$build/fmc_slice/abstract/fmc_slice_fast.lib" }

# The slice's views come from the build folder, which -D build=FOLDER
# moves for a layout built elsewhere
[vars]
build = "build"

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
# top-bumps) wrote them from the routed top, with 12 x 6 bumps at a 40 um
# pitch and 20 um pads, each fed at three points along every M9 strap of
# its own net under the pad. They change with the outline and the M9 straps.
[power]
sources.VDD = [
  ["M9", 30.046, 13.618],
  ["M9", 30.046, 20.285],
  ["M9", 30.046, 26.952],
  ["M9", 25.046, 13.618],
  ["M9", 25.046, 20.285],
  ["M9", 25.046, 26.952],
  ["M9", 20.046, 13.618],
  ["M9", 20.046, 20.285],
  ["M9", 20.046, 26.952],
  ["M9", 15.046, 13.618],
  ["M9", 15.046, 20.285],
  ["M9", 15.046, 26.952],
  ["M9", 110.046, 13.618],
  ["M9", 110.046, 20.285],
  ["M9", 110.046, 26.952],
  ["M9", 105.046, 13.618],
  ["M9", 105.046, 20.285],
  ["M9", 105.046, 26.952],
  ["M9", 100.046, 13.618],
  ["M9", 100.046, 20.285],
  ["M9", 100.046, 26.952],
  ["M9", 95.046, 13.618],
  ["M9", 95.046, 20.285],
  ["M9", 95.046, 26.952],
  ["M9", 190.046, 13.618],
  ["M9", 190.046, 20.285],
  ["M9", 190.046, 26.952],
  ["M9", 185.046, 13.618],
  ["M9", 185.046, 20.285],
  ["M9", 185.046, 26.952],
  ["M9", 180.046, 13.618],
  ["M9", 180.046, 20.285],
  ["M9", 180.046, 26.952],
  ["M9", 175.046, 13.618],
  ["M9", 175.046, 20.285],
  ["M9", 175.046, 26.952],
  ["M9", 270.046, 13.618],
  ["M9", 270.046, 20.285],
  ["M9", 270.046, 26.952],
  ["M9", 265.046, 13.618],
  ["M9", 265.046, 20.285],
  ["M9", 265.046, 26.952],
  ["M9", 260.046, 13.618],
  ["M9", 260.046, 20.285],
  ["M9", 260.046, 26.952],
  ["M9", 255.046, 13.618],
  ["M9", 255.046, 20.285],
  ["M9", 255.046, 26.952],
  ["M9", 350.046, 13.618],
  ["M9", 350.046, 20.285],
  ["M9", 350.046, 26.952],
  ["M9", 345.046, 13.618],
  ["M9", 345.046, 20.285],
  ["M9", 345.046, 26.952],
  ["M9", 340.046, 13.618],
  ["M9", 340.046, 20.285],
  ["M9", 340.046, 26.952],
  ["M9", 335.046, 13.618],
  ["M9", 335.046, 20.285],
  ["M9", 335.046, 26.952],
  ["M9", 430.046, 13.618],
  ["M9", 430.046, 20.285],
  ["M9", 430.046, 26.952],
  ["M9", 425.046, 13.618],
  ["M9", 425.046, 20.285],
  ["M9", 425.046, 26.952],
  ["M9", 420.046, 13.618],
  ["M9", 420.046, 20.285],
  ["M9", 420.046, 26.952],
  ["M9", 415.046, 13.618],
  ["M9", 415.046, 20.285],
  ["M9", 415.046, 26.952],
  ["M9", 70.046, 53.618],
  ["M9", 70.046, 60.285],
  ["M9", 70.046, 66.952],
  ["M9", 65.046, 53.618],
  ["M9", 65.046, 60.285],
  ["M9", 65.046, 66.952],
  ["M9", 60.046, 53.618],
  ["M9", 60.046, 60.285],
  ["M9", 60.046, 66.952],
  ["M9", 55.046, 53.618],
  ["M9", 55.046, 60.285],
  ["M9", 55.046, 66.952],
  ["M9", 150.046, 53.618],
  ["M9", 150.046, 60.285],
  ["M9", 150.046, 66.952],
  ["M9", 145.046, 53.618],
  ["M9", 145.046, 60.285],
  ["M9", 145.046, 66.952],
  ["M9", 140.046, 53.618],
  ["M9", 140.046, 60.285],
  ["M9", 140.046, 66.952],
  ["M9", 135.046, 53.618],
  ["M9", 135.046, 60.285],
  ["M9", 135.046, 66.952],
  ["M9", 230.046, 53.618],
  ["M9", 230.046, 60.285],
  ["M9", 230.046, 66.952],
  ["M9", 225.046, 53.618],
  ["M9", 225.046, 60.285],
  ["M9", 225.046, 66.952],
  ["M9", 220.046, 53.618],
  ["M9", 220.046, 60.285],
  ["M9", 220.046, 66.952],
  ["M9", 215.046, 53.618],
  ["M9", 215.046, 60.285],
  ["M9", 215.046, 66.952],
  ["M9", 310.046, 53.618],
  ["M9", 310.046, 60.285],
  ["M9", 310.046, 66.952],
  ["M9", 305.046, 53.618],
  ["M9", 305.046, 60.285],
  ["M9", 305.046, 66.952],
  ["M9", 300.046, 53.618],
  ["M9", 300.046, 60.285],
  ["M9", 300.046, 66.952],
  ["M9", 295.046, 53.618],
  ["M9", 295.046, 60.285],
  ["M9", 295.046, 66.952],
  ["M9", 390.046, 53.618],
  ["M9", 390.046, 60.285],
  ["M9", 390.046, 66.952],
  ["M9", 385.046, 53.618],
  ["M9", 385.046, 60.285],
  ["M9", 385.046, 66.952],
  ["M9", 380.046, 53.618],
  ["M9", 380.046, 60.285],
  ["M9", 380.046, 66.952],
  ["M9", 375.046, 53.618],
  ["M9", 375.046, 60.285],
  ["M9", 375.046, 66.952],
  ["M9", 470.046, 53.618],
  ["M9", 470.046, 60.285],
  ["M9", 470.046, 66.952],
  ["M9", 465.046, 53.618],
  ["M9", 465.046, 60.285],
  ["M9", 465.046, 66.952],
  ["M9", 460.046, 53.618],
  ["M9", 460.046, 60.285],
  ["M9", 460.046, 66.952],
  ["M9", 455.046, 53.618],
  ["M9", 455.046, 60.285],
  ["M9", 455.046, 66.952],
  ["M9", 30.046, 93.618],
  ["M9", 30.046, 100.285],
  ["M9", 30.046, 106.952],
  ["M9", 25.046, 93.618],
  ["M9", 25.046, 100.285],
  ["M9", 25.046, 106.952],
  ["M9", 20.046, 93.618],
  ["M9", 20.046, 100.285],
  ["M9", 20.046, 106.952],
  ["M9", 15.046, 93.618],
  ["M9", 15.046, 100.285],
  ["M9", 15.046, 106.952],
  ["M9", 110.046, 93.618],
  ["M9", 110.046, 100.285],
  ["M9", 110.046, 106.952],
  ["M9", 105.046, 93.618],
  ["M9", 105.046, 100.285],
  ["M9", 105.046, 106.952],
  ["M9", 100.046, 93.618],
  ["M9", 100.046, 100.285],
  ["M9", 100.046, 106.952],
  ["M9", 95.046, 93.618],
  ["M9", 95.046, 100.285],
  ["M9", 95.046, 106.952],
  ["M9", 190.046, 93.618],
  ["M9", 190.046, 100.285],
  ["M9", 190.046, 106.952],
  ["M9", 185.046, 93.618],
  ["M9", 185.046, 100.285],
  ["M9", 185.046, 106.952],
  ["M9", 180.046, 93.618],
  ["M9", 180.046, 100.285],
  ["M9", 180.046, 106.952],
  ["M9", 175.046, 93.618],
  ["M9", 175.046, 100.285],
  ["M9", 175.046, 106.952],
  ["M9", 270.046, 93.618],
  ["M9", 270.046, 100.285],
  ["M9", 270.046, 106.952],
  ["M9", 265.046, 93.618],
  ["M9", 265.046, 100.285],
  ["M9", 265.046, 106.952],
  ["M9", 260.046, 93.618],
  ["M9", 260.046, 100.285],
  ["M9", 260.046, 106.952],
  ["M9", 255.046, 93.618],
  ["M9", 255.046, 100.285],
  ["M9", 255.046, 106.952],
  ["M9", 350.046, 93.618],
  ["M9", 350.046, 100.285],
  ["M9", 350.046, 106.952],
  ["M9", 345.046, 93.618],
  ["M9", 345.046, 100.285],
  ["M9", 345.046, 106.952],
  ["M9", 340.046, 93.618],
  ["M9", 340.046, 100.285],
  ["M9", 340.046, 106.952],
  ["M9", 335.046, 93.618],
  ["M9", 335.046, 100.285],
  ["M9", 335.046, 106.952],
  ["M9", 430.046, 93.618],
  ["M9", 430.046, 100.285],
  ["M9", 430.046, 106.952],
  ["M9", 425.046, 93.618],
  ["M9", 425.046, 100.285],
  ["M9", 425.046, 106.952],
  ["M9", 420.046, 93.618],
  ["M9", 420.046, 100.285],
  ["M9", 420.046, 106.952],
  ["M9", 415.046, 93.618],
  ["M9", 415.046, 100.285],
  ["M9", 415.046, 106.952],
  ["M9", 70.046, 133.618],
  ["M9", 70.046, 140.285],
  ["M9", 70.046, 146.952],
  ["M9", 65.046, 133.618],
  ["M9", 65.046, 140.285],
  ["M9", 65.046, 146.952],
  ["M9", 60.046, 133.618],
  ["M9", 60.046, 140.285],
  ["M9", 60.046, 146.952],
  ["M9", 55.046, 133.618],
  ["M9", 55.046, 140.285],
  ["M9", 55.046, 146.952],
  ["M9", 150.046, 133.618],
  ["M9", 150.046, 140.285],
  ["M9", 150.046, 146.952],
  ["M9", 145.046, 133.618],
  ["M9", 145.046, 140.285],
  ["M9", 145.046, 146.952],
  ["M9", 140.046, 133.618],
  ["M9", 140.046, 140.285],
  ["M9", 140.046, 146.952],
  ["M9", 135.046, 133.618],
  ["M9", 135.046, 140.285],
  ["M9", 135.046, 146.952],
  ["M9", 230.046, 133.618],
  ["M9", 230.046, 140.285],
  ["M9", 230.046, 146.952],
  ["M9", 225.046, 133.618],
  ["M9", 225.046, 140.285],
  ["M9", 225.046, 146.952],
  ["M9", 220.046, 133.618],
  ["M9", 220.046, 140.285],
  ["M9", 220.046, 146.952],
  ["M9", 215.046, 133.618],
  ["M9", 215.046, 140.285],
  ["M9", 215.046, 146.952],
  ["M9", 310.046, 133.618],
  ["M9", 310.046, 140.285],
  ["M9", 310.046, 146.952],
  ["M9", 305.046, 133.618],
  ["M9", 305.046, 140.285],
  ["M9", 305.046, 146.952],
  ["M9", 300.046, 133.618],
  ["M9", 300.046, 140.285],
  ["M9", 300.046, 146.952],
  ["M9", 295.046, 133.618],
  ["M9", 295.046, 140.285],
  ["M9", 295.046, 146.952],
  ["M9", 390.046, 133.618],
  ["M9", 390.046, 140.285],
  ["M9", 390.046, 146.952],
  ["M9", 385.046, 133.618],
  ["M9", 385.046, 140.285],
  ["M9", 385.046, 146.952],
  ["M9", 380.046, 133.618],
  ["M9", 380.046, 140.285],
  ["M9", 380.046, 146.952],
  ["M9", 375.046, 133.618],
  ["M9", 375.046, 140.285],
  ["M9", 375.046, 146.952],
  ["M9", 470.046, 133.618],
  ["M9", 470.046, 140.285],
  ["M9", 470.046, 146.952],
  ["M9", 465.046, 133.618],
  ["M9", 465.046, 140.285],
  ["M9", 465.046, 146.952],
  ["M9", 460.046, 133.618],
  ["M9", 460.046, 140.285],
  ["M9", 460.046, 146.952],
  ["M9", 455.046, 133.618],
  ["M9", 455.046, 140.285],
  ["M9", 455.046, 146.952],
  ["M9", 30.046, 173.618],
  ["M9", 30.046, 180.285],
  ["M9", 30.046, 186.952],
  ["M9", 25.046, 173.618],
  ["M9", 25.046, 180.285],
  ["M9", 25.046, 186.952],
  ["M9", 20.046, 173.618],
  ["M9", 20.046, 180.285],
  ["M9", 20.046, 186.952],
  ["M9", 15.046, 173.618],
  ["M9", 15.046, 180.285],
  ["M9", 15.046, 186.952],
  ["M9", 110.046, 173.618],
  ["M9", 110.046, 180.285],
  ["M9", 110.046, 186.952],
  ["M9", 105.046, 173.618],
  ["M9", 105.046, 180.285],
  ["M9", 105.046, 186.952],
  ["M9", 100.046, 173.618],
  ["M9", 100.046, 180.285],
  ["M9", 100.046, 186.952],
  ["M9", 95.046, 173.618],
  ["M9", 95.046, 180.285],
  ["M9", 95.046, 186.952],
  ["M9", 190.046, 173.618],
  ["M9", 190.046, 180.285],
  ["M9", 190.046, 186.952],
  ["M9", 185.046, 173.618],
  ["M9", 185.046, 180.285],
  ["M9", 185.046, 186.952],
  ["M9", 180.046, 173.618],
  ["M9", 180.046, 180.285],
  ["M9", 180.046, 186.952],
  ["M9", 175.046, 173.618],
  ["M9", 175.046, 180.285],
  ["M9", 175.046, 186.952],
  ["M9", 270.046, 173.618],
  ["M9", 270.046, 180.285],
  ["M9", 270.046, 186.952],
  ["M9", 265.046, 173.618],
  ["M9", 265.046, 180.285],
  ["M9", 265.046, 186.952],
  ["M9", 260.046, 173.618],
  ["M9", 260.046, 180.285],
  ["M9", 260.046, 186.952],
  ["M9", 255.046, 173.618],
  ["M9", 255.046, 180.285],
  ["M9", 255.046, 186.952],
  ["M9", 350.046, 173.618],
  ["M9", 350.046, 180.285],
  ["M9", 350.046, 186.952],
  ["M9", 345.046, 173.618],
  ["M9", 345.046, 180.285],
  ["M9", 345.046, 186.952],
  ["M9", 340.046, 173.618],
  ["M9", 340.046, 180.285],
  ["M9", 340.046, 186.952],
  ["M9", 335.046, 173.618],
  ["M9", 335.046, 180.285],
  ["M9", 335.046, 186.952],
  ["M9", 430.046, 173.618],
  ["M9", 430.046, 180.285],
  ["M9", 430.046, 186.952],
  ["M9", 425.046, 173.618],
  ["M9", 425.046, 180.285],
  ["M9", 425.046, 186.952],
  ["M9", 420.046, 173.618],
  ["M9", 420.046, 180.285],
  ["M9", 420.046, 186.952],
  ["M9", 415.046, 173.618],
  ["M9", 415.046, 180.285],
  ["M9", 415.046, 186.952],
  ["M9", 70.046, 213.618],
  ["M9", 70.046, 220.285],
  ["M9", 70.046, 226.952],
  ["M9", 65.046, 213.618],
  ["M9", 65.046, 220.285],
  ["M9", 65.046, 226.952],
  ["M9", 60.046, 213.618],
  ["M9", 60.046, 220.285],
  ["M9", 60.046, 226.952],
  ["M9", 55.046, 213.618],
  ["M9", 55.046, 220.285],
  ["M9", 55.046, 226.952],
  ["M9", 150.046, 213.618],
  ["M9", 150.046, 220.285],
  ["M9", 150.046, 226.952],
  ["M9", 145.046, 213.618],
  ["M9", 145.046, 220.285],
  ["M9", 145.046, 226.952],
  ["M9", 140.046, 213.618],
  ["M9", 140.046, 220.285],
  ["M9", 140.046, 226.952],
  ["M9", 135.046, 213.618],
  ["M9", 135.046, 220.285],
  ["M9", 135.046, 226.952],
  ["M9", 230.046, 213.618],
  ["M9", 230.046, 220.285],
  ["M9", 230.046, 226.952],
  ["M9", 225.046, 213.618],
  ["M9", 225.046, 220.285],
  ["M9", 225.046, 226.952],
  ["M9", 220.046, 213.618],
  ["M9", 220.046, 220.285],
  ["M9", 220.046, 226.952],
  ["M9", 215.046, 213.618],
  ["M9", 215.046, 220.285],
  ["M9", 215.046, 226.952],
  ["M9", 310.046, 213.618],
  ["M9", 310.046, 220.285],
  ["M9", 310.046, 226.952],
  ["M9", 305.046, 213.618],
  ["M9", 305.046, 220.285],
  ["M9", 305.046, 226.952],
  ["M9", 300.046, 213.618],
  ["M9", 300.046, 220.285],
  ["M9", 300.046, 226.952],
  ["M9", 295.046, 213.618],
  ["M9", 295.046, 220.285],
  ["M9", 295.046, 226.952],
  ["M9", 390.046, 213.618],
  ["M9", 390.046, 220.285],
  ["M9", 390.046, 226.952],
  ["M9", 385.046, 213.618],
  ["M9", 385.046, 220.285],
  ["M9", 385.046, 226.952],
  ["M9", 380.046, 213.618],
  ["M9", 380.046, 220.285],
  ["M9", 380.046, 226.952],
  ["M9", 375.046, 213.618],
  ["M9", 375.046, 220.285],
  ["M9", 375.046, 226.952],
  ["M9", 470.046, 213.618],
  ["M9", 470.046, 220.285],
  ["M9", 470.046, 226.952],
  ["M9", 465.046, 213.618],
  ["M9", 465.046, 220.285],
  ["M9", 465.046, 226.952],
  ["M9", 460.046, 213.618],
  ["M9", 460.046, 220.285],
  ["M9", 460.046, 226.952],
  ["M9", 455.046, 213.618],
  ["M9", 455.046, 220.285],
  ["M9", 455.046, 226.952]
]
sources.VSS = [
  ["M9", 67.546, 13.618],
  ["M9", 67.546, 20.285],
  ["M9", 67.546, 26.952],
  ["M9", 62.546, 13.618],
  ["M9", 62.546, 20.285],
  ["M9", 62.546, 26.952],
  ["M9", 57.546, 13.618],
  ["M9", 57.546, 20.285],
  ["M9", 57.546, 26.952],
  ["M9", 52.546, 13.618],
  ["M9", 52.546, 20.285],
  ["M9", 52.546, 26.952],
  ["M9", 147.546, 13.618],
  ["M9", 147.546, 20.285],
  ["M9", 147.546, 26.952],
  ["M9", 142.546, 13.618],
  ["M9", 142.546, 20.285],
  ["M9", 142.546, 26.952],
  ["M9", 137.546, 13.618],
  ["M9", 137.546, 20.285],
  ["M9", 137.546, 26.952],
  ["M9", 132.546, 13.618],
  ["M9", 132.546, 20.285],
  ["M9", 132.546, 26.952],
  ["M9", 227.546, 13.618],
  ["M9", 227.546, 20.285],
  ["M9", 227.546, 26.952],
  ["M9", 222.546, 13.618],
  ["M9", 222.546, 20.285],
  ["M9", 222.546, 26.952],
  ["M9", 217.546, 13.618],
  ["M9", 217.546, 20.285],
  ["M9", 217.546, 26.952],
  ["M9", 212.546, 13.618],
  ["M9", 212.546, 20.285],
  ["M9", 212.546, 26.952],
  ["M9", 307.546, 13.618],
  ["M9", 307.546, 20.285],
  ["M9", 307.546, 26.952],
  ["M9", 302.546, 13.618],
  ["M9", 302.546, 20.285],
  ["M9", 302.546, 26.952],
  ["M9", 297.546, 13.618],
  ["M9", 297.546, 20.285],
  ["M9", 297.546, 26.952],
  ["M9", 292.546, 13.618],
  ["M9", 292.546, 20.285],
  ["M9", 292.546, 26.952],
  ["M9", 387.546, 13.618],
  ["M9", 387.546, 20.285],
  ["M9", 387.546, 26.952],
  ["M9", 382.546, 13.618],
  ["M9", 382.546, 20.285],
  ["M9", 382.546, 26.952],
  ["M9", 377.546, 13.618],
  ["M9", 377.546, 20.285],
  ["M9", 377.546, 26.952],
  ["M9", 372.546, 13.618],
  ["M9", 372.546, 20.285],
  ["M9", 372.546, 26.952],
  ["M9", 467.546, 13.618],
  ["M9", 467.546, 20.285],
  ["M9", 467.546, 26.952],
  ["M9", 462.546, 13.618],
  ["M9", 462.546, 20.285],
  ["M9", 462.546, 26.952],
  ["M9", 457.546, 13.618],
  ["M9", 457.546, 20.285],
  ["M9", 457.546, 26.952],
  ["M9", 452.546, 13.618],
  ["M9", 452.546, 20.285],
  ["M9", 452.546, 26.952],
  ["M9", 27.546, 53.618],
  ["M9", 27.546, 60.285],
  ["M9", 27.546, 66.952],
  ["M9", 22.546, 53.618],
  ["M9", 22.546, 60.285],
  ["M9", 22.546, 66.952],
  ["M9", 17.546, 53.618],
  ["M9", 17.546, 60.285],
  ["M9", 17.546, 66.952],
  ["M9", 12.546, 53.618],
  ["M9", 12.546, 60.285],
  ["M9", 12.546, 66.952],
  ["M9", 107.546, 53.618],
  ["M9", 107.546, 60.285],
  ["M9", 107.546, 66.952],
  ["M9", 102.546, 53.618],
  ["M9", 102.546, 60.285],
  ["M9", 102.546, 66.952],
  ["M9", 97.546, 53.618],
  ["M9", 97.546, 60.285],
  ["M9", 97.546, 66.952],
  ["M9", 92.546, 53.618],
  ["M9", 92.546, 60.285],
  ["M9", 92.546, 66.952],
  ["M9", 187.546, 53.618],
  ["M9", 187.546, 60.285],
  ["M9", 187.546, 66.952],
  ["M9", 182.546, 53.618],
  ["M9", 182.546, 60.285],
  ["M9", 182.546, 66.952],
  ["M9", 177.546, 53.618],
  ["M9", 177.546, 60.285],
  ["M9", 177.546, 66.952],
  ["M9", 172.546, 53.618],
  ["M9", 172.546, 60.285],
  ["M9", 172.546, 66.952],
  ["M9", 267.546, 53.618],
  ["M9", 267.546, 60.285],
  ["M9", 267.546, 66.952],
  ["M9", 262.546, 53.618],
  ["M9", 262.546, 60.285],
  ["M9", 262.546, 66.952],
  ["M9", 257.546, 53.618],
  ["M9", 257.546, 60.285],
  ["M9", 257.546, 66.952],
  ["M9", 252.546, 53.618],
  ["M9", 252.546, 60.285],
  ["M9", 252.546, 66.952],
  ["M9", 347.546, 53.618],
  ["M9", 347.546, 60.285],
  ["M9", 347.546, 66.952],
  ["M9", 342.546, 53.618],
  ["M9", 342.546, 60.285],
  ["M9", 342.546, 66.952],
  ["M9", 337.546, 53.618],
  ["M9", 337.546, 60.285],
  ["M9", 337.546, 66.952],
  ["M9", 332.546, 53.618],
  ["M9", 332.546, 60.285],
  ["M9", 332.546, 66.952],
  ["M9", 427.546, 53.618],
  ["M9", 427.546, 60.285],
  ["M9", 427.546, 66.952],
  ["M9", 422.546, 53.618],
  ["M9", 422.546, 60.285],
  ["M9", 422.546, 66.952],
  ["M9", 417.546, 53.618],
  ["M9", 417.546, 60.285],
  ["M9", 417.546, 66.952],
  ["M9", 412.546, 53.618],
  ["M9", 412.546, 60.285],
  ["M9", 412.546, 66.952],
  ["M9", 67.546, 93.618],
  ["M9", 67.546, 100.285],
  ["M9", 67.546, 106.952],
  ["M9", 62.546, 93.618],
  ["M9", 62.546, 100.285],
  ["M9", 62.546, 106.952],
  ["M9", 57.546, 93.618],
  ["M9", 57.546, 100.285],
  ["M9", 57.546, 106.952],
  ["M9", 52.546, 93.618],
  ["M9", 52.546, 100.285],
  ["M9", 52.546, 106.952],
  ["M9", 147.546, 93.618],
  ["M9", 147.546, 100.285],
  ["M9", 147.546, 106.952],
  ["M9", 142.546, 93.618],
  ["M9", 142.546, 100.285],
  ["M9", 142.546, 106.952],
  ["M9", 137.546, 93.618],
  ["M9", 137.546, 100.285],
  ["M9", 137.546, 106.952],
  ["M9", 132.546, 93.618],
  ["M9", 132.546, 100.285],
  ["M9", 132.546, 106.952],
  ["M9", 227.546, 93.618],
  ["M9", 227.546, 100.285],
  ["M9", 227.546, 106.952],
  ["M9", 222.546, 93.618],
  ["M9", 222.546, 100.285],
  ["M9", 222.546, 106.952],
  ["M9", 217.546, 93.618],
  ["M9", 217.546, 100.285],
  ["M9", 217.546, 106.952],
  ["M9", 212.546, 93.618],
  ["M9", 212.546, 100.285],
  ["M9", 212.546, 106.952],
  ["M9", 307.546, 93.618],
  ["M9", 307.546, 100.285],
  ["M9", 307.546, 106.952],
  ["M9", 302.546, 93.618],
  ["M9", 302.546, 100.285],
  ["M9", 302.546, 106.952],
  ["M9", 297.546, 93.618],
  ["M9", 297.546, 100.285],
  ["M9", 297.546, 106.952],
  ["M9", 292.546, 93.618],
  ["M9", 292.546, 100.285],
  ["M9", 292.546, 106.952],
  ["M9", 387.546, 93.618],
  ["M9", 387.546, 100.285],
  ["M9", 387.546, 106.952],
  ["M9", 382.546, 93.618],
  ["M9", 382.546, 100.285],
  ["M9", 382.546, 106.952],
  ["M9", 377.546, 93.618],
  ["M9", 377.546, 100.285],
  ["M9", 377.546, 106.952],
  ["M9", 372.546, 93.618],
  ["M9", 372.546, 100.285],
  ["M9", 372.546, 106.952],
  ["M9", 467.546, 93.618],
  ["M9", 467.546, 100.285],
  ["M9", 467.546, 106.952],
  ["M9", 462.546, 93.618],
  ["M9", 462.546, 100.285],
  ["M9", 462.546, 106.952],
  ["M9", 457.546, 93.618],
  ["M9", 457.546, 100.285],
  ["M9", 457.546, 106.952],
  ["M9", 452.546, 93.618],
  ["M9", 452.546, 100.285],
  ["M9", 452.546, 106.952],
  ["M9", 27.546, 133.618],
  ["M9", 27.546, 140.285],
  ["M9", 27.546, 146.952],
  ["M9", 22.546, 133.618],
  ["M9", 22.546, 140.285],
  ["M9", 22.546, 146.952],
  ["M9", 17.546, 133.618],
  ["M9", 17.546, 140.285],
  ["M9", 17.546, 146.952],
  ["M9", 12.546, 133.618],
  ["M9", 12.546, 140.285],
  ["M9", 12.546, 146.952],
  ["M9", 107.546, 133.618],
  ["M9", 107.546, 140.285],
  ["M9", 107.546, 146.952],
  ["M9", 102.546, 133.618],
  ["M9", 102.546, 140.285],
  ["M9", 102.546, 146.952],
  ["M9", 97.546, 133.618],
  ["M9", 97.546, 140.285],
  ["M9", 97.546, 146.952],
  ["M9", 92.546, 133.618],
  ["M9", 92.546, 140.285],
  ["M9", 92.546, 146.952],
  ["M9", 187.546, 133.618],
  ["M9", 187.546, 140.285],
  ["M9", 187.546, 146.952],
  ["M9", 182.546, 133.618],
  ["M9", 182.546, 140.285],
  ["M9", 182.546, 146.952],
  ["M9", 177.546, 133.618],
  ["M9", 177.546, 140.285],
  ["M9", 177.546, 146.952],
  ["M9", 172.546, 133.618],
  ["M9", 172.546, 140.285],
  ["M9", 172.546, 146.952],
  ["M9", 267.546, 133.618],
  ["M9", 267.546, 140.285],
  ["M9", 267.546, 146.952],
  ["M9", 262.546, 133.618],
  ["M9", 262.546, 140.285],
  ["M9", 262.546, 146.952],
  ["M9", 257.546, 133.618],
  ["M9", 257.546, 140.285],
  ["M9", 257.546, 146.952],
  ["M9", 252.546, 133.618],
  ["M9", 252.546, 140.285],
  ["M9", 252.546, 146.952],
  ["M9", 347.546, 133.618],
  ["M9", 347.546, 140.285],
  ["M9", 347.546, 146.952],
  ["M9", 342.546, 133.618],
  ["M9", 342.546, 140.285],
  ["M9", 342.546, 146.952],
  ["M9", 337.546, 133.618],
  ["M9", 337.546, 140.285],
  ["M9", 337.546, 146.952],
  ["M9", 332.546, 133.618],
  ["M9", 332.546, 140.285],
  ["M9", 332.546, 146.952],
  ["M9", 427.546, 133.618],
  ["M9", 427.546, 140.285],
  ["M9", 427.546, 146.952],
  ["M9", 422.546, 133.618],
  ["M9", 422.546, 140.285],
  ["M9", 422.546, 146.952],
  ["M9", 417.546, 133.618],
  ["M9", 417.546, 140.285],
  ["M9", 417.546, 146.952],
  ["M9", 412.546, 133.618],
  ["M9", 412.546, 140.285],
  ["M9", 412.546, 146.952],
  ["M9", 67.546, 173.618],
  ["M9", 67.546, 180.285],
  ["M9", 67.546, 186.952],
  ["M9", 62.546, 173.618],
  ["M9", 62.546, 180.285],
  ["M9", 62.546, 186.952],
  ["M9", 57.546, 173.618],
  ["M9", 57.546, 180.285],
  ["M9", 57.546, 186.952],
  ["M9", 52.546, 173.618],
  ["M9", 52.546, 180.285],
  ["M9", 52.546, 186.952],
  ["M9", 147.546, 173.618],
  ["M9", 147.546, 180.285],
  ["M9", 147.546, 186.952],
  ["M9", 142.546, 173.618],
  ["M9", 142.546, 180.285],
  ["M9", 142.546, 186.952],
  ["M9", 137.546, 173.618],
  ["M9", 137.546, 180.285],
  ["M9", 137.546, 186.952],
  ["M9", 132.546, 173.618],
  ["M9", 132.546, 180.285],
  ["M9", 132.546, 186.952],
  ["M9", 227.546, 173.618],
  ["M9", 227.546, 180.285],
  ["M9", 227.546, 186.952],
  ["M9", 222.546, 173.618],
  ["M9", 222.546, 180.285],
  ["M9", 222.546, 186.952],
  ["M9", 217.546, 173.618],
  ["M9", 217.546, 180.285],
  ["M9", 217.546, 186.952],
  ["M9", 212.546, 173.618],
  ["M9", 212.546, 180.285],
  ["M9", 212.546, 186.952],
  ["M9", 307.546, 173.618],
  ["M9", 307.546, 180.285],
  ["M9", 307.546, 186.952],
  ["M9", 302.546, 173.618],
  ["M9", 302.546, 180.285],
  ["M9", 302.546, 186.952],
  ["M9", 297.546, 173.618],
  ["M9", 297.546, 180.285],
  ["M9", 297.546, 186.952],
  ["M9", 292.546, 173.618],
  ["M9", 292.546, 180.285],
  ["M9", 292.546, 186.952],
  ["M9", 387.546, 173.618],
  ["M9", 387.546, 180.285],
  ["M9", 387.546, 186.952],
  ["M9", 382.546, 173.618],
  ["M9", 382.546, 180.285],
  ["M9", 382.546, 186.952],
  ["M9", 377.546, 173.618],
  ["M9", 377.546, 180.285],
  ["M9", 377.546, 186.952],
  ["M9", 372.546, 173.618],
  ["M9", 372.546, 180.285],
  ["M9", 372.546, 186.952],
  ["M9", 467.546, 173.618],
  ["M9", 467.546, 180.285],
  ["M9", 467.546, 186.952],
  ["M9", 462.546, 173.618],
  ["M9", 462.546, 180.285],
  ["M9", 462.546, 186.952],
  ["M9", 457.546, 173.618],
  ["M9", 457.546, 180.285],
  ["M9", 457.546, 186.952],
  ["M9", 452.546, 173.618],
  ["M9", 452.546, 180.285],
  ["M9", 452.546, 186.952],
  ["M9", 27.546, 213.618],
  ["M9", 27.546, 220.285],
  ["M9", 27.546, 226.952],
  ["M9", 22.546, 213.618],
  ["M9", 22.546, 220.285],
  ["M9", 22.546, 226.952],
  ["M9", 17.546, 213.618],
  ["M9", 17.546, 220.285],
  ["M9", 17.546, 226.952],
  ["M9", 12.546, 213.618],
  ["M9", 12.546, 220.285],
  ["M9", 12.546, 226.952],
  ["M9", 107.546, 213.618],
  ["M9", 107.546, 220.285],
  ["M9", 107.546, 226.952],
  ["M9", 102.546, 213.618],
  ["M9", 102.546, 220.285],
  ["M9", 102.546, 226.952],
  ["M9", 97.546, 213.618],
  ["M9", 97.546, 220.285],
  ["M9", 97.546, 226.952],
  ["M9", 92.546, 213.618],
  ["M9", 92.546, 220.285],
  ["M9", 92.546, 226.952],
  ["M9", 187.546, 213.618],
  ["M9", 187.546, 220.285],
  ["M9", 187.546, 226.952],
  ["M9", 182.546, 213.618],
  ["M9", 182.546, 220.285],
  ["M9", 182.546, 226.952],
  ["M9", 177.546, 213.618],
  ["M9", 177.546, 220.285],
  ["M9", 177.546, 226.952],
  ["M9", 172.546, 213.618],
  ["M9", 172.546, 220.285],
  ["M9", 172.546, 226.952],
  ["M9", 267.546, 213.618],
  ["M9", 267.546, 220.285],
  ["M9", 267.546, 226.952],
  ["M9", 262.546, 213.618],
  ["M9", 262.546, 220.285],
  ["M9", 262.546, 226.952],
  ["M9", 257.546, 213.618],
  ["M9", 257.546, 220.285],
  ["M9", 257.546, 226.952],
  ["M9", 252.546, 213.618],
  ["M9", 252.546, 220.285],
  ["M9", 252.546, 226.952],
  ["M9", 347.546, 213.618],
  ["M9", 347.546, 220.285],
  ["M9", 347.546, 226.952],
  ["M9", 342.546, 213.618],
  ["M9", 342.546, 220.285],
  ["M9", 342.546, 226.952],
  ["M9", 337.546, 213.618],
  ["M9", 337.546, 220.285],
  ["M9", 337.546, 226.952],
  ["M9", 332.546, 213.618],
  ["M9", 332.546, 220.285],
  ["M9", 332.546, 226.952],
  ["M9", 427.546, 213.618],
  ["M9", 427.546, 220.285],
  ["M9", 427.546, 226.952],
  ["M9", 422.546, 213.618],
  ["M9", 422.546, 220.285],
  ["M9", 422.546, 226.952],
  ["M9", 417.546, 213.618],
  ["M9", 417.546, 220.285],
  ["M9", 417.546, 226.952],
  ["M9", 412.546, 213.618],
  ["M9", 412.546, 220.285],
  ["M9", 412.546, 226.952]
]
