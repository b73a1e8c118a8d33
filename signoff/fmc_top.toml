# ==========================================================================
# fmc_top.toml : sign-off configuration of the top level
# ==========================================================================
include = ["signoff/fmc_top.limits.toml", "signoff/fmc_top.shared.toml"]
design = "design.json"

[files]
synth = "build/fmc_top/synth/fmc_top.v"
def   = "build/fmc_top/results/final.def"
gds   = "build/fmc_top/results/final.gds"

# --------------------------------------------------------------------------
# End reason 3
# --------------------------------------------------------------------------
# The design's own runs are at the limit of twelve, so the end reason run
# and the commands run, whose control write sets end_detect_en, run as an
# extra bench: the top testbench with the end reason checks added, which
# make end-reason-bench writes from tests/end_reason/fmc_top_tb.patch.
[[extra_bench]]
top      = "fmc_top_tb"
files    = ["model/fmc_ref_pkg.sv", "$build/bench/end_reason/fmc_top_tb.sv"]
plusargs = ["+test=end_reason", "+test=commands"]

# --------------------------------------------------------------------------
# Flushes behind flushes, at the ports
# --------------------------------------------------------------------------
# The traffic of the flush-hold runs: a full cache and a new flow of slice
# 0 in every cycle. The sign-off figures come from the flush_stall run of
# the top bench, which measures the longest desc_ready low run over 20,000
# cycles after the last flush. This extra bench runs the same cases over
# the pass bound of 287,000 cycles and checks the replies and records at
# the ports, and its figures are printed only.
[[extra_bench]]
top      = "fmc_flush_park_tb"
files    = ["model/fmc_ref_pkg.sv", "tests/flush_park/fmc_flush_park_tb.sv"]
plusargs = ["+flushes=1", "+flushes=2 +between=0", "+flushes=2 +between=60000",
            "+flushes=2 +between=240000", "+flushes=3", "+flushes=4"]

# No flush behind another lengthens a desc_ready low run beyond that of the
# same traffic with one flush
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

# --------------------------------------------------------------------------
# Power with the SRAM clocks gated
# --------------------------------------------------------------------------
# Release 1.4 gates every SRAM clock on its access. Sign-off counts each
# slice at its own run's power (21.02 mW) and the top at 9.31 mW, 93.4 mW
# in all, where release 1.3 read 152.5 mW. The goal keeps that saving,
# with 2% for layout changes.
[[goal]]
figure = "power_mw"
max    = 95.0
