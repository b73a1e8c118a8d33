# ==========================================================================
# fmc_top_eco.toml : sign-off of the top after the release 1.5 spare ECO
# ==========================================================================
include = ["signoff/fmc_top.limits.toml", "signoff/fmc_top.shared.toml", "signoff/fmc_top_eco.frozen.toml"]
design  = "designs/fmc_top_eco.json"

# Paths start at the build folder of fmc_top.shared.toml, which make
# eco-signoff sets to BUILD.
# files.synth is the patched RTL synthesized on the spare cell types, with
# the new register named as its spare flop, so that equiv compares the
# ECO'd layout with it.
[files]
synth = "$build/eco/metal/synth/fmc_top_paired.v"
def   = "$build/eco/metal/fmc_top/results/final.def"
gds   = "$build/eco/metal/fmc_top/results/final.gds"

# --------------------------------------------------------------------------
# The new register on a spare flop
# --------------------------------------------------------------------------
# The metal-only ECO makes end_detect_en of a spare flop, which keeps its
# placed name (spare_gNN_flop0), so no register of the layout has the
# RTL's name. make eco-equiv proves the ECO'd top equal to the patched RTL
# with the flop paired by function.
[[retimed]]
registers = ["u_csr.end_detect_en"]
reason    = "implemented on a spare flop that keeps its spare name in the metal-only ECO; proved by make eco-equiv"

# --------------------------------------------------------------------------
# End reason 3
# --------------------------------------------------------------------------
# The design's own runs are those of the base, at the limit of twelve, so
# the directed test of the change runs as an extra bench on the same
# patched top bench.
[[extra_bench]]
top      = "fmc_top_tb"
files    = ["$build/eco/model/fmc_ref_pkg.sv", "$build/eco/tb/fmc_top_tb.sv"]
plusargs = ["+test=end_reason"]

# --------------------------------------------------------------------------
# Flushes behind flushes, at the ports
# --------------------------------------------------------------------------
# As in fmc_top.toml, with the patched bench and model
[[extra_bench]]
top      = "fmc_flush_park_tb"
files    = ["$build/eco/model/fmc_ref_pkg.sv", "$build/eco/tests/flush_park/fmc_flush_park_tb.sv"]
plusargs = ["+flushes=1", "+flushes=2 +between=0", "+flushes=2 +between=60000",
            "+flushes=2 +between=240000", "+flushes=3", "+flushes=4"]

[[goal]]
figure = "flush_low_excess_two_0"
value  = "bench_flush_low_two_0 - bench_flush_low_single"
max    = 0

[[goal]]
figure = "flush_low_excess_two_60000"
value  = "bench_flush_low_two_60000 - bench_flush_low_single"
max    = 0

[[goal]]
figure = "flush_low_excess_two_240000"
value  = "bench_flush_low_two_240000 - bench_flush_low_single"
max    = 0

[[goal]]
figure = "flush_low_excess_three"
value  = "bench_flush_low_three - bench_flush_low_single"
max    = 0

[[goal]]
figure = "flush_low_excess_four"
value  = "bench_flush_low_four - bench_flush_low_single"
max    = 0

[[goal]]
figure = "power_mw"
max    = 95.0

# --------------------------------------------------------------------------
# Cost of the ECO
# --------------------------------------------------------------------------
# A metal-only change: spare cells are connected, and no cell is added,
# removed, moved or resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
