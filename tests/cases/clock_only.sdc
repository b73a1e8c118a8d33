# ==========================================================================
# clock_only.sdc : bad input for the placed check, no port delays
# ==========================================================================
create_clock -name clk -period 889 [get_ports clk]
set_input_delay 100 -clock clk [get_ports no_such_port]
