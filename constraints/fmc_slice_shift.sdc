# ==========================================================================
# fmc_slice_shift.sdc : slice constraints, scan shift mode
# ==========================================================================
# Times in ps and capacitances in fF, as in the ASAP7 libraries.

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Shift mode: the scan enable is held high at the top.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# --------------------------------------------------------------------------
# Port electrical
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Each budget holds for the farthest of the four instances; the
# derivation is in the budget document.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast and credits from the dispatch at the west end of the spine
set_input_delay  {*}$outside -max 290 [get_ports {upd_valid upd_flush upd_learn upd_set* upd_key* upd_bytes* upd_flags* upd_time*}]
set_input_delay  {*}$outside -min 35  [get_ports {upd_valid upd_flush upd_learn upd_set* upd_key* upd_bytes* upd_flags* upd_time*}]
set_output_delay {*}$outside -max 245 [get_ports upd_credit]
set_output_delay {*}$outside -min 0   [get_ports upd_credit]

# Eviction bus to the export column at the east edge
set_output_delay {*}$outside -max 305 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -min 0   [get_ports {evt_valid evt_data*}]
set_input_delay  {*}$outside -max 345 [get_ports evt_credit]
set_input_delay  {*}$outside -min 35  [get_ports evt_credit]

# Configuration, tick count, reset and statistics in the spine
set_input_delay  {*}$outside -max 300 [get_ports {rst_n now* cfg_*}]
set_input_delay  {*}$outside -min 35  [get_ports {rst_n now* cfg_*}]
set_output_delay {*}$outside -max 270 [get_ports stat_*]
set_output_delay {*}$outside -min 0   [get_ports stat_*]

# Scan
set_input_delay  {*}$outside -max 300 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 35  [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 315 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
