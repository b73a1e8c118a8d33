# ==========================================================================
# metal.tcl : metal-only ECO on spare cells of the routed top
# ==========================================================================
source flow/slice/libraries.tcl
define_corners slow typical fast
foreach {process corner view} {SS slow slow TT typical typical FF fast fast} {
  read_corner_libraries $process $corner
  read_liberty -corner $corner $::env(SLICE_VIEWS)/budget/fmc_slice_$view.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
source $::env(EDITS)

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
  foreach corner {slow fast} {
    utl::info FLW 991 [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc find_or_fail {kind block name} {
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 992 "no [string tolower $kind] $name"
  }
  return $object
}

# --------------------------------------------------------------------------
# Base
# --------------------------------------------------------------------------
extract before
report_slack "base"

set before [dict create]
set places [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The changed nets keep to METAL_LAYERS. Other nets keep their wires, so
# the old guides of upper layers do not stop the router here.
if {[info exists ::env(METAL_LAYERS)]} {
  set_routing_layers -signal $::env(METAL_LAYERS)
}
# The changed nets are routed on the router's crosstalk timing, as the
# top's own routed repair is, so that their wires keep off neighbours that
# would throw the patch's late paths. The database is written with plain
# timing.
source $::env(CROSSTALK_AIM_TCL)
global_route -start_incremental

# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------
# Each spare input leaves its tie net for the patch's net, and its output
# joins the patch. The flop keeps its clock leaf. Spares are dont_touch,
# as are their tie nets, which refuses any reconnection, so the flag is
# lifted for the edit.
foreach name $spare_nets {
  odb::dbNet_create $block $name
}
foreach cell $spare_cells {
  lassign $cell name type pins
  set inst [find_or_fail Inst $block $name]
  if {[[$inst getMaster] getName] ne $type} {
    utl::error FLW 993 "$name is not a $type"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set low [$iterm getNet]
    if {$low ne "NULL"} {
      set tied [$low isDoNotTouch]
      $low setDoNotTouch 0
      $iterm disconnect
      $low setDoNotTouch $tied
    }
    $iterm connect [find_or_fail Net $block $net]
  }
  $inst setDoNotTouch $kept
}
foreach item $spare_reconnect {
  lassign $item name pin net
  set iterm [[find_or_fail Inst $block $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_or_fail Net $block $net]
}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. The router still moves
# some neighbours, and keeping the wires of nets that only gained a load
# does not stop it from routing them anew.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
utl::info FLW 994 "[llength $changed] nets to route"
set stream [open $::env(OUT)/rerouted.txt w]
puts $stream [join [lsort $changed] \n]
close $stream

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0

# No cell was added, removed, moved, flipped or swapped
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $places $name] || [dict get $places $name] ne $now} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $places]} {
  utl::error FLW 995 "$moved cells changed, [llength [$block getInsts]] against [dict size $places]"
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------
source $::env(CROSSTALK_PLAIN_TCL)
write_db $::env(OUT)/eco.odb
extract after
report_slack "after the ECO"

# Nets of the paths below the setup aim at the slow corner, for a second
# assignment of the spares that weighs them
set aim [expr {[info exists ::env(METAL_SETUP_AIM)] ? $::env(METAL_SETUP_AIM) : 15.0}]
set critical {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 4 -slack_max $aim] {
  puts [format "critical path %.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      lappend critical [get_full_name $net]
    }
  }
}
# The same under the router's crosstalk timing, for the paths through the
# rerouted nets, since the base's own crosstalk ends are no concern of the
# spares' assignment
source $::env(CROSSTALK_AIM_TCL)
foreach corner {slow fast} {
  utl::info FLW 997 [format "after the ECO, crosstalk, %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set through [get_nets [lmap name $changed { string map {[ \\[ ] \\]} $name }]]
foreach path [find_timing_paths -path_delay max -corner slow -through $through -group_path_count 200 -endpoint_path_count 4 -slack_max $aim] {
  puts [format "critical crosstalk path %.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      lappend critical [get_full_name $net]
    }
  }
}
report_checks -through $through -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -through $through -path_delay min -corner fast -digits 1
source $::env(CROSSTALK_PLAIN_TCL)
set critical [lsort -unique $critical]
set stream [open $::env(OUT)/critical.txt w]
puts -nonewline $stream [join $critical \n]
if {[llength $critical]} { puts $stream "" }
close $stream
utl::info FLW 996 "[llength $critical] nets on paths below the setup aim of $aim ps, plain or crosstalk"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -through [get_nets [lmap item $spare_reconnect { lindex $item 2 }]] -path_delay max -fields {slew cap fanout} -digits 1
report_checks -through [get_nets [lmap item $spare_reconnect { lindex $item 2 }]] -path_delay min -digits 1
