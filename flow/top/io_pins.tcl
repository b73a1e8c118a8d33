# ==========================================================================
# io_pins.tcl : port edges of the top
# ==========================================================================
source [file join $::env(TOP_FLOW_DIR) geometry.tcl]

set top [top_geometry]
dict with top {}

# The slices reach from the edge margin to the spine, and the top routes
# nothing but M7 over them, so the west pins stay within the spine band.
set west_band [format "left:%.3f-%.3f" [expr {$spine_y0 + 1.0}] [expr {$spine_y1 - 1.0}]]
set west_ports [get_ports {clk rst_n desc_valid desc_data[*] desc_ready tick scan_en scan_in[*]}]
set_io_pin_constraint -pin_names $west_ports -region $west_band

# The queue SRAMs stand against the east edge above the spine, so the
# export port takes the edge from the south margin to the spine top.
set east_band [format "right:%.3f-%.3f" [expr {$margin_y + 1.0}] [expr {$spine_y1 - 1.0}]]
set east_ports [get_ports {exp_valid exp_data[*] exp_ready scan_out[*]}]
set_io_pin_constraint -pin_names $east_ports -region $east_band
