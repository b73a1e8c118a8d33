# ==========================================================================
# xcheck_stat_hit_unreset.sed : slice hit pulse left out of reset
# ==========================================================================
# Applied to a copy of fmc_slice_update.sv, it leaves stat_hit unknown
# from reset until the first update stage cycle after it.
s/^      stat_hit_q     <= 1'b0;$//
