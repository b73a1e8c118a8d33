# ==========================================================================
# flow.sdc : layout copy of the functional constraints
# ==========================================================================
source constraints/fmc_slice_func.sdc

# The layout flow leaves scan_en free, so that shift paths are repaired for
# hold alongside the functional ones. Sign-off holds it at 0 in the
# functional mode and times it at the 10 ns period in the shift mode.
unset_case_analysis [get_ports scan_en]
