# ==========================================================================
# crosstalk_plain.tcl : plain timing again
# ==========================================================================
# Views, reports and later stages read the database with plain timing,
# as sign-off does.
set_signoff_parts -reset
set_signoff_aim -off
