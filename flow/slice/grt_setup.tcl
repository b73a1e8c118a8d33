# ==========================================================================
# grt_setup.tcl : rules and timing ahead of global routing
# ==========================================================================
source [file join [file dirname [info script]] evt_spacing.tcl]
source $::env(CROSSTALK_AIM_TCL)
