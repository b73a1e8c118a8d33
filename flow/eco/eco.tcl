# ==========================================================================
# eco.tcl : functional ECO on the routed top of release 1.2
# ==========================================================================
source flow/slice/libraries.tcl
define_corners slow typical fast
foreach {process corner view} {SS slow slow TT typical typical FF fast fast} {
  read_corner_libraries $process $corner
  read_liberty -corner $corner $::env(SLICE_VIEWS)/budget/fmc_slice_$view.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [dont_use_patterns]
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
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 981 [format "%s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  list $setup $hold
}

# A net's pins with their cells, so that a resized cell's nets are routed
# again too
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
  }]
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 982 "no net $name"
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 983 "no instance $name"
  }
  return $inst
}

# --------------------------------------------------------------------------
# Start
# --------------------------------------------------------------------------
extract before
report_slack "release 1.2 top"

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

# --------------------------------------------------------------------------
# New logic
# --------------------------------------------------------------------------
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

proc make_cell {block db name type pins} {
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    utl::error FLW 984 "no master $type"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $block $net]
  }
  return $inst
}

set new_insts {}
foreach cell $eco_cells {
  lassign $cell name type pins
  lappend new_insts [make_cell $block $db $name $type $pins]
}

# Old drivers of the reconnected pins, for the sweep below
set old_nets {}
foreach item $eco_reconnect {
  lassign $item name pin net
  set iterm [[find_inst $block $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
  }
  $iterm disconnect
  $iterm connect [find_net $block $net]
}

# --------------------------------------------------------------------------
# Sweep
# --------------------------------------------------------------------------
# Gates that drive nothing any more leave, back through the old cones.
# Registers, clock gates, macros and tie cells of other logic stay.
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} continue
  set busy 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set other [$iterm getNet]
    if {$other eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {$other ne $net && [llength [$other getITerms]] > 1} {
        set busy 1
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$busy} continue
  lappend removed [$driver getName]
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
  }
  odb::dbInst_destroy $driver
  lappend queue {*}$inputs
}
utl::info FLW 985 "[llength $eco_cells] cells added, [llength $removed] swept"
set stream [open $::env(OUT)/swept.txt w]
puts $stream [join [lsort $removed] \n]
close $stream

# --------------------------------------------------------------------------
# New registers
# --------------------------------------------------------------------------
# Each takes the clock leaf, scan enable and chain place of the nearest
# register on the main clock tree.
proc flops_on_leaves {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} {
      lappend result $inst
    }
  }
  return $result
}
set leaf_flops [flops_on_leaves $block]

proc centre {block inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
      if {[[$neighbour getMaster] isBlock]} continue
      lappend points [$neighbour getLocation]
    }
  }
  if {![llength $points]} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Cells go to the middle of what they connect to, the inner ones once
# their neighbours have a place.
proc place_near {block insts} {
  set left $insts
  for {set round 0} {$round < 20 && [llength $left]} {incr round} {
    set waiting {}
    foreach inst $left {
      set point [centre $block $inst]
      if {![llength $point]} {
        lappend waiting $inst
        continue
      }
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
    }
    set left $waiting
  }
  if {[llength $left]} {
    utl::error FLW 986 "[llength $left] new cells connect to nothing placed"
  }
}
place_near $block $new_insts

# Register names keep the database's escaped brackets, as those that
# synthesis made, so that the netlist and parasitics written from the
# layout name them alike.
set new_flops {}
foreach register $eco_registers {
  lassign $register name type pins
  set inst [make_cell $block $db [string map {[ \\[ ] \\]} $name] $type $pins]
  lappend new_flops $inst
}
place_near $block $new_flops

foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set best {}
  set distance {}
  foreach flop $leaf_flops {
    lassign [$flop getLocation] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance eq {} || $d < $distance} {
      set distance $d
      set best $flop
    }
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $chain
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  utl::info FLW 987 [format "%s: clock %s, scan ahead of %s, %.1f um away" [$inst getName] \
    [[[$inst findITerm CLK] getNet] getName] [$best getName] [expr {double($distance) / $dbu}]]
  lappend leaf_flops $inst
}

# --------------------------------------------------------------------------
# Repair, legalization and routing
# --------------------------------------------------------------------------
# The router's crosstalk cures would buffer nets that the patch does not
# touch, so they stay off, and no cell that was placed moves or takes hold
# padding. Cells placed before stay locked while the patch is legalized.
set margin $::env(TOP_ECO_HOLD_MARGIN)
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
source [file join [file dirname [info script]] ../../tools/noise_cures_off.tcl]

proc repair_and_route {block locked before margin setup_margin round} {
  if {$round > 0} {
    global_route -start_incremental
    foreach name $locked {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  if {$round == 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $margin -setup_margin 0 -hold_missed_only
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets whose pins changed lose their wires and are routed again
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
  utl::info FLW 988 "round $round: [llength $changed] nets routed again"
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  return $changed
}

set rerouted [repair_and_route $block $locked $before $margin $setup_margin 0]
for {set round 1} {$round <= 3} {incr round} {
  extract round$round
  lassign [report_slack "round $round"] setup hold
  if {$setup >= $setup_margin && $hold >= $margin} break
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
  }
  lappend rerouted {*}[repair_and_route $block $locked $pins $margin $setup_margin $round]
}
set stream [open $::env(OUT)/rerouted.txt w]
puts $stream [join [lsort -unique $rerouted] \n]
close $stream

filler_placement $fillers
global_connect
check_placement

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------
write_db $::env(OUT)/eco.odb
extract after
report_slack "after the ECO"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
