# ==========================================================================
# active_bit17_stuck.sed : first tick compare with bit 17 stuck at 0
# ==========================================================================
# Applied to a copy of fmc_slice_way.sv. Bit 17 of the equal vector reads 0
# where the first level of the tree merges bits 17 and 16, and only in the
# compare of the first tick against now_snap. The flag reaches that compare
# as an extra argument, so the idle compare and both lower bounds are left
# intact.
s/^  function automatic logic greater(input logic \[23:0\] a, input logic \[23:0\] b);$/  function automatic logic greater(input logic [23:0] a, input logic [23:0] b, input logic stuck);/
s/^        above\[i\] = above\[2\*i+1\] | (equal\[2\*i+1\] & above\[2\*i\]);$/        above[i] = above[2*i+1] | ((equal[2*i+1] \& !(stuck \&\& level == 1 \&\& i == 8)) \& above[2*i]);/
s/^    input logic \[23:0\] high$/    input logic [23:0] high,\n    input logic        stuck/
s/^    above = greater(stamp, low);$/    above = greater(stamp, low, 1'b0);/
s/^    below = !greater(stamp, high);$/    below = !greater(stamp, high, stuck);/
s/idle_wrap, now_snap);$/idle_wrap, now_snap, 1'b0);/
s/active_wrap, now_snap);$/active_wrap, now_snap, 1'b1);/
