# ==========================================================================
# fmc_top_func.sdc : top level constraints, functional mode
# ==========================================================================
# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------
create_clock -name clk -period 889 [get_ports clk]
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
# Scan shift is off in functional mode: flops capture their functional input
# and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Port environment
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# --------------------------------------------------------------------------
# Descriptor port (west, parser adjacent)
# --------------------------------------------------------------------------
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$outside -max 355 $desc_inputs
set_input_delay  {*}$outside -min 0   $desc_inputs
set_output_delay {*}$outside -max 355 [get_ports desc_ready]
set_output_delay {*}$outside -min 0   [get_ports desc_ready]

# --------------------------------------------------------------------------
# Timestamp tick (west)
# --------------------------------------------------------------------------
set_input_delay  {*}$outside -max 445 [get_ports tick]
set_input_delay  {*}$outside -min 0   [get_ports tick]

# --------------------------------------------------------------------------
# Export port (east, exporter across the die)
# --------------------------------------------------------------------------
set exp_outputs [get_ports {exp_valid exp_data[*]}]
set_input_delay  {*}$outside -max 485 [get_ports exp_ready]
set_input_delay  {*}$outside -min 0   [get_ports exp_ready]
set_output_delay {*}$outside -max 485 $exp_outputs
set_output_delay {*}$outside -min 0   $exp_outputs

# --------------------------------------------------------------------------
# Reset and scan ports
# --------------------------------------------------------------------------
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 445 $other_inputs
set_input_delay  {*}$outside -min 0   $other_inputs
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
