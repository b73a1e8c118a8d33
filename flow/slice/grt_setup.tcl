# ==========================================================================
# grt_setup.tcl : routing rules ahead of global routing
# ==========================================================================
source [file join [file dirname [info script]] evt_spacing.tcl]
