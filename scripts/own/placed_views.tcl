# ==========================================================================
# placed_views.tcl : netlist and estimated SPEF of a placed level
# ==========================================================================
# Liberty sets the command units, without which the SPEF values are wrong.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                     OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                     SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $libraries/asap7sc7p5t_$name
  }
}
read_liberty $libraries/fakeram_256x128.lib
foreach liberty [split [string trim $::env(EXTRA_LIBERTY)]] {
  read_liberty $liberty
}

read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

file mkdir $::env(OUT)/layout $::env(OUT)/parasitics
write_verilog $::env(OUT)/layout/final.v

# ASAP7 has one set of layer values, so every corner shares one estimate.
estimate_parasitics -placement -spef_file $::env(OUT)/parasitics/SS.spef
file copy -force $::env(OUT)/parasitics/SS.spef $::env(OUT)/parasitics/TT.spef
file copy -force $::env(OUT)/parasitics/SS.spef $::env(OUT)/parasitics/FF.spef
