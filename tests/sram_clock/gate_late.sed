# ==========================================================================
# gate_late.sed : SRAM gate enable delayed by one cycle
# ==========================================================================
# Applied to a copy of fmc_sram_256x128.sv. The gate takes a registered copy
# of enable, while ce_in keeps the wrapper's own enable.
s/^  logic macro_clk;$/  logic macro_clk;\n  logic enable_late;\n\n  always_ff @(posedge clk)\n    enable_late <= enable;/
s/^    \.enable      (enable),$/    .enable      (enable_late),/
