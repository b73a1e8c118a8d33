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
# The bounds count from the slices' clock pin, which arrives about 195 ps
# before their registers at SS. rst_n has a bound of its own, because its
# minimum budget at SS (305 ps) and the bound of the buses left hold
# repair no room on it.
set_max_delay 489 -to [get_pins {u_slice*/upd_valid u_slice*/upd_flush u_slice*/upd_learn u_slice*/upd_set* u_slice*/upd_key* u_slice*/upd_bytes* u_slice*/upd_flags* u_slice*/upd_time* u_slice*/now* u_slice*/cfg_* u_slice*/scan_in*}]
set_max_delay 680 -to [get_pins u_slice*/rst_n]
set_max_delay 600 -through [get_pins {u_slice*/evt_* u_slice*/upd_credit u_slice*/stat_*}]

# The slices' minimum budgets are held by the layout's copies of their
# timing views, which carry them as hold checks at each corner
# (budget_views.py).
