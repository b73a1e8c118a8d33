# ==========================================================================
# eco.tcl : hold repair on the routed top
# ==========================================================================
source flow/slice/libraries.tcl
define_corners slow typical fast
foreach {process corner view} {SS slow slow TT typical typical FF fast fast} {
  read_corner_libraries $process $corner
  read_liberty -corner $corner $::env(SLICE_VIEWS)/budget/fmc_slice_$view.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The flow's stages take the list from DONT_USE_CELLS, which this session
# does not read
set_dont_use [dont_use_patterns]

# The flow constraints leave scan_en free, so shift paths are repaired too
set ::clock_tree_built 1
read_sdc flow/top/flow.sdc
set_propagated_clock [all_clocks]
source flow/top/wire_rc.tcl

proc extract {name} {
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(OUT)/$name.spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(OUT)/$name.spef
  }
}

proc report_slack {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 971 [format "%s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  list $setup $hold
}

# --------------------------------------------------------------------------
# Timing of the routed top
# --------------------------------------------------------------------------
extract before
report_slack "routed"
source $::env(CROSSTALK_AIM_TCL)
lassign [report_slack "routed, crosstalk"] setup hold
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
source $::env(CROSSTALK_PLAIN_TCL)

set margin $::env(TOP_ECO_HOLD_MARGIN)
set out $::env(OUT)/eco.odb
if {$hold >= $margin && $setup >= 0} {
  utl::info FLW 972 "nothing to repair, the routed top passes on"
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
    lappend locked [$inst getName]
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
# Hold buffers of the earlier stages
# The floorplan and clock tree steps put some fifty hold buffers on
# estimated wires, most of them on rst_n, which gets its own pads below.
# Each goes where every path through it keeps the margin without its delay
# at SS.
set early_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend early_buffers [$inst getName]
  }
}
set pruned 0
foreach name $early_buffers {
  set output [get_pins $name/Y]
  set input [get_pins $name/A]

  # A buffer on a path with no arrival, or no hold check, stays
  if {[catch {expr {[get_property $output slack_min]
                    - max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise],
                          [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])
                    >= $margin + 2}} spare] || !$spare} {
    continue
  }
  remove_buffers $name
  incr pruned
}
utl::info FLW 979 "$pruned hold buffers of the earlier stages removed"

# rst_n window
# Each slice's reset copy reaches its rst_n pin within a few microns, and
# the path needs about 150 ps of delay at FF for the minimum budget while
# the maximum at SS leaves it about 360. RVT buffers are 2.6 times slower
# at SS than at FF with the derates, so repair's own buffers overshoot at
# SS. The RVT hold buffers of the earlier stages leave the path, and the
# pad is built first of SLVT buffers, whose ratio is about 1.9.
proc pin_slack {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind]
  if {[llength $paths] == 0} {
    utl::error FLW 976 "no [expr {$kind eq "min" ? "hold" : "setup"}] path to [get_full_name $pin]"
  }
  get_property [lindex $paths 0] slack
}
proc reset_hold_buffers {block number} {
  set names {}
  set net [[[$block findInst u_slice$number] findITerm rst_n] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $names
}
set dbu [$block getDbUnitsPerMicron]
foreach number {0 1 2 3} {
  set early [reset_hold_buffers $block $number]
  if {[llength $early]} {
    remove_buffers {*}$early
  }
  set pin [get_pins u_slice$number/rst_n]
  set copy [$block findInst "rst_slice${number}\$_DFF_P_"]
  set location [lmap value [$copy getLocation] { expr {double($value) / $dbu} }]
  set pads 0
  while {[pin_slack $pin min] < $margin} {
    if {[pin_slack $pin max] < $margin + 40} {
      utl::warn FLW 977 "u_slice$number/rst_n: no setup room for another pad"
      break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins u_slice$number/rst_n -location $location \
      -buffer_name hold_reset${number}_ -net_name hold_reset${number}_net_
    incr pads
  }
  utl::info FLW 978 [format "u_slice%d/rst_n: %d earlier hold buffers replaced by %d pads, hold %.1f ps, setup %.1f ps" \
    $number [llength $early] $pads [pin_slack $pin min] [pin_slack $pin max]]
}

# A hold buffer may not take any setup check below 20 ps, and the slice
# views carry every port's maximum budget as one, so hold repair never buys
# a minimum budget with a maximum. Do not add -allow_setup_violations. With
# no setup margin the buffers on the exp_ready trunk took the top from
# +59 to +8 ps, under the flat timing's +15 ps.
# The reset pads above keep plain timing, since the crosstalk aim leaves
# the window at rst_n no room. Setup is repaired on the router's crosstalk
# timing, hold first on plain timing and then on the crosstalk timing. A
# single hold pass on the crosstalk timing once gave up whole, because its
# buffers would have cost setup there, and left plain hold at -123 ps.
source $::env(CROSSTALK_AIM_TCL)
repair_timing -setup -setup_margin 0 -verbose
source $::env(CROSSTALK_PLAIN_TCL)
repair_timing -hold -hold_margin $margin -setup_margin 20 -verbose {*}$::env(HOLD_REPAIR_OPTIONS)
source $::env(CROSSTALK_AIM_TCL)
repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
# Removed buffers are gone from the list's instances.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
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
