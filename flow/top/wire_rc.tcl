# ==========================================================================
# wire_rc.tcl : wire estimates, clock nets on M5
# ==========================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is that of the lower layers.
# The top's tree runs on M4 to M7, at about 19 ohm/um.
set_wire_rc -clock -layer M5
