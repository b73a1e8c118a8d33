# ==========================================================================
# pdn.tcl : slice power grid, M1 to M6
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------------------
# The M6 straps are the slice's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M1 and M2 rails are narrow, so the drop grows with the rail length
# to the next M2 to M5 stack. At a 5.4 um M5 pitch a way channel row had a
# single stack, and cells at its far end dropped 0.8%. The M5 straps
# therefore stand at half the M6 pitch.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------
# The core's M5 straps run over the banks and drop onto their M4 supply
# stripes.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -orient {R0 MY} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
