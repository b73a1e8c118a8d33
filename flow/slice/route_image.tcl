# ==========================================================================
# route_image.tcl : small picture of the routed slice
# ==========================================================================
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen; DEF names the layout and
# IMAGE the PNG.
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $kit/fakeram_256x128.lef
read_def $::env(DEF)

save_image -resolution 0.4 $::env(IMAGE)
