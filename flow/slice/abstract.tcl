# ==========================================================================
# abstract.tcl : slice LEF, netlist and constraints for the top
# ==========================================================================
source flow/slice/libraries.tcl
read_corner_libraries SS
read_db $::env(DATABASE)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
# Every layer up to M6 is blocked over the slice. The top routes across it
# on M7 and reaches the supply pins, which are the M6 straps, from above.
write_abstract_lef -bloat_occupied_layers $::env(OUT)/fmc_slice.lef

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
# Taps, fill and decap cells have no logic and stay out.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(OUT)/fmc_slice.v

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Read against the built and extracted tree, so that the port budgets
# carry their reference register.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)/abstract.spef
read_spef $::env(OUT)/abstract.spef
set ::clock_tree_built 1
read_sdc constraints/fmc_slice_func.sdc
write_sdc $::env(OUT)/fmc_slice.sdc
