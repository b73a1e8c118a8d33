# ==========================================================================
# eco.tcl : hold and setup repair on the routed slice
# ==========================================================================
source flow/slice/libraries.tcl
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The flow's stages take the list from DONT_USE_CELLS, which this session
# does not read
set_dont_use [dont_use_patterns]

# The flow constraints leave scan_en free, so shift paths are repaired too
set ::clock_tree_built 1
read_sdc flow/slice/flow.sdc
set_propagated_clock [all_clocks]
source flow/slice/wire_rc.tcl

proc extract {name} {
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(OUT)/$name.spef
  read_spef -corner slow $::env(OUT)/$name.spef
  read_spef -corner fast $::env(OUT)/$name.spef
}

proc report_slack {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 971 [format "%s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  list $setup $hold
}

# --------------------------------------------------------------------------
# Timing of the routed slice
# --------------------------------------------------------------------------
extract before
lassign [report_slack "routed"] setup hold
source $::env(CROSSTALK_AIM_TCL)
report_slack "routed, crosstalk"
source $::env(CROSSTALK_PLAIN_TCL)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

# Hold read here has come out up to 3 ps above sign-off's on the same
# layout, so ends within the margin are repaired too.
set margin 5
set out $::env(OUT)/eco.odb
if {$setup >= 0 && $hold >= $margin} {
  utl::info FLW 972 "nothing to repair, the routed slice passes on"
  source $::env(CROSSTALK_PLAIN_TCL)
  write_db $out
  exit
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Cells that were placed stay locked while the new ones are legalized, so
# that only the repair's own cells move.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}

set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fillers} {
    lappend fillers $master
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose {*}$::env(HOLD_REPAIR_OPTIONS)

# Hold buffers on long nets can leave an edge just over the slew limit
repair_design -slew_margin 10
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::info FLW 973 "$changed nets to route again"
global_route -end_incremental

detailed_route -droute_end_iter 64 -verbose 0
filler_placement $fillers
global_connect
check_placement

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------
source $::env(CROSSTALK_PLAIN_TCL)
write_db $out
extract after
report_slack "after repair"
source $::env(CROSSTALK_AIM_TCL)
report_slack "after repair, crosstalk"
