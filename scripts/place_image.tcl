# ==========================================================================
# place_image.tcl : picture of a placed layout from its DEF
# ==========================================================================
# Run with QT_QPA_PLATFORM=offscreen; DEF names the layout, IMAGE the PNG.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/fakeram_256x128.lef
read_def $::env(DEF)

# A quarter micron per pixel keeps the file small
save_image -resolution 0.25 $::env(IMAGE)
