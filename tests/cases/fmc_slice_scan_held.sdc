# ==========================================================================
# fmc_slice_scan_held.sdc : slice shift mode with scan_en held high
# ==========================================================================
source constraints/fmc_slice_shift.sdc
set_case_analysis 1 [get_ports scan_en]
