# Cenote-FMC top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Descriptor port, parser adjacent
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Timestamp tick
[[timing.port]]
name = "tick"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Export port, exporter across the die
[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Reset, scan and clock ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained descriptor rate on hashed traffic
[[goal]]
figure = "bench_desc_per_kcycle"
min = 990

# Outline from the specification at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 115748
