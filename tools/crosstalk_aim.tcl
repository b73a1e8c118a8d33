# ==========================================================================
# crosstalk_aim.tcl : repair and cures with crosstalk timing
# ==========================================================================
# The router's timing counts its crosstalk terms and nothing else of its
# aim, so that cures and repair see what neighbours do to each edge. The
# setting is kept in the database until crosstalk_plain.tcl ends it.
set_signoff_aim
set_signoff_parts -crosstalk_terms 1 -fitted_terms 0
