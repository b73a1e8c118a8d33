# ==========================================================================
# fmc_top_equiv.tcl : top against its single reset stage copy
# ==========================================================================
package require json

set rtl   $::env(RESET_COPIES_RTL)
set gold  $::env(RESET_COPIES_GOLD)
set scope $::env(RESET_COPIES_SCOPE)

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
# The reference comes renamed fmc_top_single, so that both tops load at once.
set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel

set files [list tests/models/fmc_cell_models.sv]
foreach file [dict get $design files] {
  lappend files [file join $rtl [file tail $file]]
}
lappend files $gold

# Units cut at their ports, or only the SRAM macros and the clock gate cells
switch $scope {
  units  { set cut {fmc_ingress fmc_csr fmc_hash fmc_dispatch fmc_slice fmc_export} }
  design { set cut {fakeram_256x128 ICGx1_ASAP7_75t_R} }
  default { error "unknown scope $scope" }
}
set boxes {}
foreach module $cut {
  lappend boxes --blackboxed-module $module
}

yosys read_slang {*}$files --top fmc_top_single --top fmc_top {*}$boxes
yosys proc

# RTL assertions have no model in the induction and leave the comparison.
yosys chformal -remove
yosys memory
yosys opt_clean

# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------
# Equally named registers, ports and instances are matched. A cut instance
# takes one set of outputs for both tops, and its inputs must match.
yosys equiv_make fmc_top_single fmc_top equiv
yosys hierarchy -top equiv
yosys cutpoint -blackbox
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
