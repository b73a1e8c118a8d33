# ==========================================================================
# views.sdc : clock of the slice timing views
# ==========================================================================
# Times in ps, as in the ASAP7 libraries.

# The views carry no driving cell, port delay, uncertainty or derate. The
# top applies its own, and a driving cell on the clock port would add its
# delay to every arc of the model.
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]
