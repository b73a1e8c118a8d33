# ==========================================================================
# views.tcl : slice timing view and parasitics at one corner
# ==========================================================================
source flow/slice/libraries.tcl
set corner $::env(CORNER)
read_corner_libraries [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(DATABASE)
read_sdc flow/slice/views.sdc

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners share
# their wire values and differ in the cells.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)/fmc_slice_$corner.spef
read_spef $::env(OUT)/fmc_slice_$corner.spef

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------
report_clock_latency -include_internal_latency
write_timing_model -library_name fmc_slice_$corner -cell_name fmc_slice $::env(OUT)/fmc_slice_$corner.lib
