# ==========================================================================
# flow.sdc : layout copy of the functional constraints
# ==========================================================================
source constraints/fmc_slice_func.sdc

# The layout flow leaves scan_en free, so that shift paths are repaired for
# hold alongside the functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
