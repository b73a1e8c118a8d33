# ==========================================================================
# gate_doubled.sed : SRAM gate clocked at both root edges
# ==========================================================================
# The gate takes a 200 ps pulse after each edge of clk, so that an accessed
# macro sees two rising edges a cycle. The delay needs a time unit.
1i `timescale 1ns/1ps
s/^  logic macro_clk;$/  logic macro_clk;\n  logic clk_delayed;\n  logic clk_doubled;\n\n  assign #0.2 clk_delayed = clk;\n  assign clk_doubled = clk ^ clk_delayed;/
s/^    \.clk         (clk),$/    .clk         (clk_doubled),/
