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

# --------------------------------------------------------------------------
# Register clock reference
# --------------------------------------------------------------------------
# The port budgets count from the register that the sign-off SDC helper
# takes as reference at this corner. Its clock arrival from the clk pin is
# written beside the view, and the top's layout copies place the budgets
# by it.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set reference [lindex [at_mean_arrival clk] end]
set stream [open $::env(OUT)/fmc_slice_$corner.latency w]
puts $stream [format "%.2f %s" [get_property $reference arrival_max_rise] [get_full_name $reference]]
close $stream
