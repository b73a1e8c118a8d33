============
Runs
============

Each layout run that decided something has a record beside this file. The
table below lists every such run of both levels. Setup and hold are at the
slow and fast corners as each record states, in ps. Overflow is the global
route overflow, or the global placement overflow where the run stopped
earlier. Area is the standard-cell area in um2, without fill. For the
routed slice, setup and hold come from sign-off where a run had it, or else
from the flow at global route (GR) or the ECO stage's extraction, as the
note says. Overflow is then counted against the router's adjusted capacity,
and DRC is the router's count.

===================  =======  =====  ======  ======  =====  ========  ===  ====  ============================
Record               Commit   Stage  WNS     TNS     Hold   Overflow  DRC  Area  Note
===================  =======  =====  ======  ======  =====  ========  ===  ====  ============================
fmc_slice_place_1    6640e2d  place  -21.9   -37.7   --     0.100     --   3049  54.0% utilization
fmc_slice_route_1    9d3cf4f  route  +15.3   0       +15.0  422       0    3508  margin 15, flow at GR, 62.1%
fmc_slice_route_1    42f2e89  route  +44.1   0       +10.1  319       0    3278  scan by leaf, 58.0%
fmc_slice_signoff_1  d51ed22  route  +76.5   0       -4.1   211       0    3260  whole sign-off, 55.7%
fmc_slice_signoff_1  3c35805  route  +57.7   0       +2.1   --        0    3246  SRAM clock buffers, 55.4%
fmc_slice_route_1    de7d6ad  route  +19.7   0       --     111       0    3215  flow at GR, 55.4%
fmc_slice_route_1    1186cc1  route  +39.1   0       +10.0  420       0    3219  56.1%
fmc_slice_route_1    ae8679b  route  +51.9   0       +11.0  220       0    3287  ECO timing, 57.3%
fmc_slice_signoff_2  3decca1  route  +36.4   0       +10.5  365       0    3270  whole sign-off, ir 0.81%
fmc_slice_signoff_2  3f7273a  route  +21.7   0       +10.4  670       0    3245  M5 at 2.7 um, ir 0.43%
fmc_slice_signoff_3  5c4e0c9  route  +41.4   0       +10.0  642       0    3241  whole sign-off, 55.6%
fmc_slice_signoff_4  f137cb8  route  +48.7   0       +10.3  1015      0    3239  split ties, PASS, 55.5%
fmc_top_place_1      a722dfa  place  -146.3  -679.1  10.7   0.099     --   3020  rough slice view
fmc_top_signoff_1    5dfa7f6  GDS    +30.8   0       +3.1   0         42k  4522  sign-off 1, ir 2.74%
fmc_top_route_1      012adac  GDS    +18.3   0       +5.5   0         0    4434  sign-off 2, slice 5c4e0c9
fmc_top_signoff_2    d053a97  GDS    +45.0   0       -6.7   0         0    4456  sign-off 3, slice f137cb8
fmc_top_ports_1      733de73  GDS    +20.5   0       +4.3   --        --   --    port buffers, slack only
fmc_top_signoff_3    980488f  GDS    +20.5   0       +4.3   --        0    4190  SIGNOFF PASS, slice f137cb8
release_1_0          6957e96  route  +23.8   0       +10.1  107       0    3180  slice in make signoff, PASS
release_1_0          6957e96  GDS    +19.2   0       +6.5   --        0    4088  top in make signoff, PASS
release_1_1          4b68eae  route  +24.6   0       +8.9   --        --   3210  SRAM clocks lifted, ir 0.537%
release_1_1          6337895  GDS    +18.4   0       +11.5  --        0    3767  top in make signoff, PASS
release_1_2          f73ef39  route  +25.8   0       +10.1  --        0    3172  slice in make signoff, PASS
release_1_2          f73ef39  GDS    +54.2   0       +11.5  --        0    3803  top in make signoff, PASS
release_1_3          d305359  ECO    +54.2   0       +11.5  --        0    3818  ECO of the 1.2 top, PASS
release_1_4          65e2eb6  GDS    +36.3   0       +11.8  --        --   --    crosstalk cures on, slack only
release_1_4          8e05e8d  route  +23.2   0       +10.5  --        0    3175  gated SRAMs, slice, PASS
release_1_4          8e05e8d  GDS    +60.6   0       +12.8  --        0    3365  cures off, top, PASS
release_1_5          6f755c1  route  +22.2   0       +6.0   --        0    3233  spares, slice, PASS
release_1_5          6f755c1  GDS    +37.2   0       +5.7   --        0    3757  spares, cures, top, power goal
release_1_5          6f755c1  ECO    +12.4   0       +5.7   --        0    3757  metal-only ECO, wrong patch
release_1_5          fbbd79d  route  +23.1   0       +7.2   --        0    3197  x2 spares, flops off tree, PASS
release_1_5          fbbd79d  GDS    +63.2   0       +7.6   --        0    3765  spares, cures, top, PASS
release_1_5          fbbd79d  ECO    +63.5   0       +7.6   --        0    3765  metal-only ECO, 25 spares, PASS
release_1_5          07aee3c  ECO    +62.4   0       +7.6   --        0    3765  crosstalk-aware ECO, PASS
release_1_5          8b7efb1  route  +22.8   0       +5.9   --        --   --    slice flow 8 (not adopted)
release_1_5          c8f6408  route  +22.8   0       +4.5   --        --   3236  slice flow 9, 57.2% (no)
release_1_5          cec1d4a  route  --      --      --     --        30k  --    slice flow 10, no route
release_1_5          921f7f4  ECO    +62.4   0       +7.6   --        0    3765  clean make signoff, 3 PASS
release_1_6          3da0563  route  +23.1   0       +7.2   --        0    3197  slice of 1.5, shift, PASS
release_1_6          3da0563  GDS    +58.4   0       +7.7   --        0    3761  new top, full scan, PASS
===================  =======  =====  ======  ======  =====  ========  ===  ====  ============================
