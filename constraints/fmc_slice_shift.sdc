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
# scan_en is left free, so that its setup and hold at every scan multiplexer
# and clock gate test enable are signed off at the shift period, against
# the port budget below. The functional mode holds it at 0.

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
# One set for all four instances. Each maximum is the latest outside
# delay at SS, and each minimum the earliest at its corner, over the four
# instances and both modes of the first complete flat timing; the budget
# document derives them. The outside paths scale with the corner, so the
# minimum is given for SS, TT and FF. The layout flow names no corner and
# takes FF, where hold binds.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ::budget_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "FF"}]
proc by_corner {ss tt ff} {
  dict get [dict create SS $ss TT $tt FF $ff] $::budget_corner
}

# Broadcast and credits from the dispatch at the west end of the spine
set_input_delay  {*}$outside -max 550 [get_ports {upd_valid upd_flush upd_learn upd_set* upd_key* upd_bytes* upd_flags* upd_time*}]
set_input_delay  {*}$outside -min [by_corner 90 70 45] [get_ports {upd_valid upd_flush upd_learn upd_set* upd_key* upd_bytes* upd_flags* upd_time*}]
set_output_delay {*}$outside -max 330 [get_ports upd_credit]
set_output_delay {*}$outside -min [by_corner 90 50 25] [get_ports upd_credit]

# Eviction bus to the export column at the east edge
set_output_delay {*}$outside -max 575 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -min [by_corner -120 -85 -65] [get_ports {evt_valid evt_data*}]
set_input_delay  {*}$outside -max 395 [get_ports evt_credit]
set_input_delay  {*}$outside -min [by_corner 90 65 50] [get_ports evt_credit]

# Tick count, configuration, reset and statistics in the spine
set_input_delay  {*}$outside -max 550 [get_ports now*]
set_input_delay  {*}$outside -min [by_corner 80 65 60] [get_ports now*]
set_input_delay  {*}$outside -max 550 [get_ports cfg_*]
set_input_delay  {*}$outside -min [by_corner 115 85 70] [get_ports cfg_*]
set_input_delay  {*}$outside -max 510 [get_ports rst_n]
set_input_delay  {*}$outside -min [by_corner 305 220 170] [get_ports rst_n]
set_output_delay {*}$outside -max 525 [get_ports stat_*]
set_output_delay {*}$outside -min [by_corner 65 25 5] [get_ports stat_*]

# Scan
# scan_en comes from the top's port with the 4.0 ns shift-mode input delay
# and crosses the top's enable tree, so its maximum is that of the shift
# period. The budget document derives it.
set_input_delay  {*}$outside -max 5600 [get_ports scan_en]
set_input_delay  {*}$outside -max 530 [get_ports scan_in*]
set_input_delay  {*}$outside -min [by_corner 110 85 65] [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 525 [get_ports scan_out*]
set_output_delay {*}$outside -min [by_corner 85 40 15] [get_ports scan_out*]
