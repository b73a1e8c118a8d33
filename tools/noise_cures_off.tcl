# ==========================================================================
# noise_cures_off.tcl : router's crosstalk cures turned off
# ==========================================================================
# Sourced ahead of global routing. The setting is kept in the database, so
# the later stages and the ECO stage leave the cures off too.
set_signoff_parts -noise_cures 0
