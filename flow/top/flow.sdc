# ==========================================================================
# flow.sdc : layout copy of the top functional constraints
# ==========================================================================
source constraints/fmc_top_func.sdc

# The layout flow leaves scan_en free, so that shift paths are repaired for
# hold alongside the functional ones. Sign-off holds it at 0 in the
# functional mode and times it at the 10 ns period in the shift mode.
unset_case_analysis [get_ports scan_en]

# scan_en is constant in functional mode and changes only in shift mode,
# whose sign-off times its setup and hold at every load at 10 ns
# (constraints/fmc_top_shift.sdc). Its setup paths at 889 ps would only
# draw the placer and repair towards the scan enable tree.
set_false_path -setup -from [get_ports scan_en]

# --------------------------------------------------------------------------
# Slice ports
# --------------------------------------------------------------------------
# Both budgets of every slice port reach the layout through its copies of
# the slice timing views (budget_views.py): the minimum as a hold check or
# an early output arc at each corner, the maximum as a setup check or a
# late output arc, both placed by the slice's reference register.

# --------------------------------------------------------------------------
# Top input ports
# --------------------------------------------------------------------------
# The input budgets count from the mean register clock arrival. In flat
# timing that mean takes in the slices' registers, and its reference came
# 9.4 ps before the top's own at FF (scan_in[1] held 6.8 ps alone and
# -2.6 ps flat), so the layout holds the inputs from 10 ps earlier.
set_input_delay {*}$outside -min -10 [get_ports {desc_valid desc_data[*] tick exp_ready rst_n scan_en scan_in[*]}]
