# ==========================================================================
# flow.sdc : layout copy of the top functional constraints
# ==========================================================================
source constraints/fmc_top_func.sdc

# The layout flow leaves scan_en free, so that shift paths are repaired for
# hold alongside the functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en is constant in functional mode and changes on a 10 ns clock in
# shift mode, where sign-off times it. Its setup paths at 889 ps would only
# draw the placer and repair towards the scan enable tree.
set_false_path -setup -from [get_ports scan_en]

# --------------------------------------------------------------------------
# Slice port buses
# --------------------------------------------------------------------------
# Against the slice's timing view the buses to and from the slices show
# 250 ps or more of slack, so repair left them as chains of small
# buffers. The layout holds the buses from the west end of the spine and
# the slice outputs nearer the floorplan's repeated-wire delay. A bound of
# 889 - X ps takes X ps more than the clock period would. evt_credit,
# which crosses the die from the export column, keeps the period.
set_max_delay 489 -to [get_pins {u_slice*/upd_valid u_slice*/upd_flush u_slice*/upd_learn u_slice*/upd_set* u_slice*/upd_key* u_slice*/upd_bytes* u_slice*/upd_flags* u_slice*/upd_time* u_slice*/now* u_slice*/cfg_* u_slice*/rst_n u_slice*/scan_in*}]
set_max_delay 600 -through [get_pins {u_slice*/evt_* u_slice*/upd_credit u_slice*/stat_*}]

# The faster buses fall below some of the slices' minimum budgets, which
# came from slower ones (rst_n at least 170 ps and scan_out at least 15 ps
# outside the slice at FF). These bounds, with the slice's own path and
# hold added, raise the earliest arrivals towards them.
set_min_delay 200 -to [get_pins u_slice*/rst_n]
set_min_delay 55 -through [get_pins u_slice*/scan_out*]
