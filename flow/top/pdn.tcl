# ==========================================================================
# pdn.tcl : top power grid from rails to the bump mesh
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Rails in the spine and export column, M7 straps over the whole die, and
# the M8/M9 mesh that the bumps feed. M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Every slice draws about 34 mW through this mesh. At half this density the
# static drop under a slice was 2.7% against the 2.5% share of the top.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.500 -spacing 1.000 -pitch 5.0 -offset 1.25
add_pdn_stripe -grid core -layer M9 -width 1.500 -spacing 1.000 -pitch 5.0 -offset 1.25

add_pdn_connect -grid core -layers {M1 M2}
# Default via arrays break the cut spacing of V6 (34 nm against 45 nm in the
# stack from the rails to M7), V7 and V8, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------
# The slice supply pins are its M6 straps. V6 needs the wider cut pitch too.
define_pdn_grid -macro -name slices -cells {fmc_slice} -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# --------------------------------------------------------------------------
# Export queue SRAMs
# --------------------------------------------------------------------------
# M5 straps cross the SRAM's M4 supply stripes, and M6 straps take them
# across to the M7 straps, which run the same way as M5.
define_pdn_grid -macro -name queue_srams -cells {fakeram_256x128} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid queue_srams -layer M5 -width 0.120 -spacing 0.960 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid queue_srams -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_connect -grid queue_srams -layers {M4 M5}
add_pdn_connect -grid queue_srams -layers {M5 M6}
add_pdn_connect -grid queue_srams -layers {M6 M7} -cut_pitch 0.078
