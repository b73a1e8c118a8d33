# ==========================================================================
# place_image.tcl : picture of the placed top
# ==========================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Display controls exist only while the viewer runs, so the drawing is
# handed to it as one script.
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

# A routed layout is drawn with its signal and clock wires instead of the
# density map, and without the supply mesh and fill cells, which hide them.
if {[info exists ::env(IMAGE_ROUTED)]} {
  set draw {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
  }
}
gui::show $draw false
