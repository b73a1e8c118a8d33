# ==========================================================================
# fmc_top_shift.sdc : top level constraints, scan shift mode
# ==========================================================================
# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Shift clock
# --------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The export queue SRAMs have a typical view only, so their delays carry a
# wider derate than the cells around them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# scan_en is left free, so that its setup and hold at every scan multiplexer
# and clock gate test enable are signed off at the shift period. The
# functional mode holds it at 0.

# --------------------------------------------------------------------------
# Port environment
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# --------------------------------------------------------------------------
# Every port
# --------------------------------------------------------------------------
set data_inputs [get_ports {rst_n desc_valid desc_data[*] tick exp_ready scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
