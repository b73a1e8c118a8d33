# ==========================================================================
# check_floorplan.tcl : layout held to floorplan and scan targets
# ==========================================================================
# Environment: LEVEL (slice or top), DEF, STAGE (place or route).
# Every check that cannot run counts as failed, and so does the whole
# script if it stops on an error.

set passed 0
set failed 0

proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "unknown layer $name" }
  $layer getRoutingLevel
}

# --------------------------------------------------------------------------
# Targets and flow settings
# --------------------------------------------------------------------------
proc read_settings {file} {
  set settings [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { error "flow setting $name is missing" }
  dict get $settings $name
}

proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 $name "could not run: $message"
  }
}

if {[catch {
  set level $::env(LEVEL)
  set stage $::env(STAGE)
  set targets [dict create]
  source flow/$level/targets.tcl
  set settings [read_settings flow/$level/config.mk]

  set kit $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $kit/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $kit/fakeram_256x128.lef
  if {[dict exists $targets extra_lefs]} {
    foreach lef [dict get $targets extra_lefs] { read_lef $lef }
  }
  read_def $::env(DEF)
} message]} {
  puts "FAIL setup: $message"
  puts "0 passed, 1 failed"
  exit 1
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
# Logic, sequential, clock, buffers, taps and ties over the core less the
# SRAM footprints; fill and decap cells do not count.
run_check utilization {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach inst $macros {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set free [expr {$free - [microns $width] * [microns $height]}]
    }
  }
  lassign [dict get $targets utilization $stage] least most
  set share [expr {100.0 * $area / $free}]
  verdict [expr {$share >= $least && $share <= $most}] utilization \
    [format "%.1f%% (%.0f um2 of %.0f um2), %s window %.1f to %.1f%%" $share $area $free $stage $least $most]
}

# --------------------------------------------------------------------------
# Threshold flavours
# --------------------------------------------------------------------------
run_check slvt_share {
  set count [dict create R 0 L 0 SL 0]
  foreach inst $cells {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr count $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $count]]
  set share [expr {$total ? 100.0 * [dict get $count SL] / $total : 100.0}]
  verdict [expr {$total > 0 && $share <= [dict get $targets slvt_share_max]}] slvt_share \
    [format "%.1f%% SLVT of %d cells (RVT %d, LVT %d, SLVT %d), at most %.0f%%" $share $total \
      [dict get $count R] [dict get $count L] [dict get $count SL] [dict get $targets slvt_share_max]]
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
run_check keepout {
  lassign [dict get $targets keepout] gap_x gap_y
  set dbu [$block getDbUnitsPerMicron]
  set inside 0
  set example ""
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - round($gap_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($gap_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($gap_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($gap_y * $dbu)}]
    foreach inst $cells {
      if {[$inst getPlacementStatus] eq "NONE"} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr inside
        set example "[$inst getName] by [$macro getName]"
      }
    }
  }
  verdict [expr {$inside == 0}] keepout "$inside cells within $gap_x x $gap_y um of an SRAM $example"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
run_check macro_orientation {
  set allowed [dict get $targets macro_orientations]
  set wrong {}
  foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni $allowed} { lappend wrong "[$macro getName] $orient" }
  }
  verdict [expr {[llength $macros] > 0 && [llength $wrong] == 0}] macro_orientation \
    "[llength $macros] macros, allowed {$allowed}, wrong: {$wrong}"
}

if {[dict exists $targets key_bank_orientation]} {
  run_check bank_orientation {
    set wrong {}
    set counted 0
    foreach macro $macros {
      set orient [$macro getOrient]
      if {[regexp [setting FLOORPLAN_KEY_BANK] [$macro getName]]} {
        set want [dict get $targets key_bank_orientation]
      } elseif {[regexp [setting FLOORPLAN_RECORD_BANK] [$macro getName]]} {
        set want [dict get $targets record_bank_orientation]
      } else {
        lappend wrong "[$macro getName] is no bank"
        continue
      }
      incr counted
      if {$orient ne $want} { lappend wrong "[$macro getName] $orient, not $want" }
    }
    verdict [expr {$counted > 0 && [llength $wrong] == 0}] bank_orientation "$counted banks, wrong: {$wrong}"
  }
}

if {[dict exists $targets macro_row] && [dict get $targets macro_row] eq "north"} {
  run_check macro_row {
    set bottoms [lsort -unique [lmap macro $macros { [$macro getBBox] yMin }]]
    set tops [lmap macro $macros { [$macro getBBox] yMax }]
    set row [[lindex [$block getRows] 0] getSite]
    set room [expr {[$core yMax] - [tcl::mathfunc::max {*}$tops]}]
    verdict [expr {[llength $bottoms] == 1 && $room >= 0 && $room < [$row getHeight]}] macro_row \
      "[llength $bottoms] row(s) of SRAMs, [format %.3f [microns $room]] um below the core's north edge"
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

run_check pin_side {
  set edge [dict get $targets pin_edge]
  set off {}
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    set box [pin_box $bterm]
    if {$box eq ""} { lappend off "[$bterm getName] unplaced"; continue }
    lassign $box x0 y0 x1 y1
    switch $edge {
      south { set ok [expr {$y0 == [$die yMin]}] }
      north { set ok [expr {$y1 == [$die yMax]}] }
      west  { set ok [expr {$x0 == [$die xMin]}] }
      east  { set ok [expr {$x1 == [$die xMax]}] }
    }
    if {!$ok} { lappend off [$bterm getName] }
  }
  verdict [expr {$signals > 0 && [llength $off] == 0}] pin_side \
    "$signals signal pins, off the $edge edge: [llength $off] [lrange $off 0 4]"
}

run_check pin_order {
  set spans {}
  set missing {}
  foreach group [dict get $targets pin_groups] {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set member 0
      foreach pattern $group {
        if {[string match $pattern $name]} { set member 1 }
      }
      if {!$member || [set box [pin_box $bterm]] eq ""} continue
      lassign $box x0 y0 x1 y1
      lappend low $x0
      lappend high $x1
    }
    if {$low eq ""} { lappend missing $group; continue }
    lappend spans [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high] $group]
  }
  set overlaps {}
  foreach this [lrange $spans 0 end-1] next [lrange $spans 1 end] {
    if {[lindex $this 1] >= [lindex $next 0]} { lappend overlaps "[lindex $this 2] | [lindex $next 2]" }
  }
  verdict [expr {$missing eq "" && $overlaps eq ""}] pin_order \
    "[llength $spans] groups west to east, missing {$missing}, out of order {$overlaps}"
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
proc is_flop {master} { regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName] }
proc is_repeater {master} { regexp {^(BUF|HB|INV|CKINV|CKBUF)} [$master getName] }
proc is_inverter {master} { regexp {^(INV|CKINV)} [$master getName] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Follows a chain from a net to the next scan input, through repair buffers
proc next_scan_input {net} {
  set todo [list $net]
  while {$todo ne ""} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[is_repeater [$inst getMaster]]} { lappend todo [output_net $inst] }
    }
  }
  return NULL
}

proc reaches_port {net port} {
  set todo [list $net]
  while {$todo ne ""} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
        lappend todo [output_net [$iterm getInst]]
      }
    }
  }
  return 0
}

# Spare flops stay off the chains by the spare plan, and are counted apart
run_check scan_flops {
  set plain {}
  set spares 0
  set scan 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    if {[string match SDF* [$master getName]]} {
      incr scan
    } elseif {[regexp {^spare_g[0-9]+_flop[0-9]+$} [$inst getName]]} {
      incr spares
    } else {
      lappend plain [$inst getName]
    }
  }
  verdict [expr {$scan > 0 && $plain eq ""}] scan_flops \
    "$scan scan flops, $spares spare flops, [llength $plain] others without scan [lrange $plain 0 2]"
}

run_check scan_chains {
  set seen [dict create]
  set lengths {}
  set faults {}
  for {set index 0} {$index < [dict get $targets scan_chains]} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    if {$input eq "NULL"} { lappend faults "no scan_in\[$index\]"; continue }
    set net [$input getNet]
    set length 0
    while {[set flop [next_scan_input $net]] ne "NULL"} {
      if {[dict exists $seen [$flop getName]]} { lappend faults "loop at [$flop getName]"; break }
      dict set seen [$flop getName] $index
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$index\]"]} { lappend faults "chain $index does not reach scan_out\[$index\]" }
    lappend lengths $length
  }
  set scan 0
  foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan }
  }
  set stitched [dict size $seen]
  verdict [expr {$faults eq "" && $stitched == $scan && $scan > 0}] scan_chains \
    "chains of {$lengths} flops, $stitched of $scan scan flops stitched, faults {$faults}"
}

run_check scan_enable {
  set port [dict get $targets scan_enable]
  set open 0
  set total 0
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr total
    set net [[$inst findITerm SE] getNet]
    set found 0
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port} {
        set found [expr {$inversions % 2 == 0}]
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} break
      if {[is_inverter [$driver getMaster]]} { incr inversions }
      set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    if {!$found} { incr open }
  }
  verdict [expr {$total > 0 && $open == 0}] scan_enable "$open of $total scan flops not driven from $port through repeaters of even inversion"
}

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------
run_check routing_layers {
  lassign [dict get $targets signal_layers] lowest highest
  set faults {}
  if {[layer_level [setting MAX_ROUTING_LAYER]] > [layer_level $highest]} {
    lappend faults "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] above $highest"
  }
  if {[layer_level [setting MIN_ROUTING_LAYER]] < [layer_level $lowest]} {
    lappend faults "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER] below $lowest"
  }
  set top [layer_level $highest]

  # Signal wiring as the DEF's regular NETS section states it
  set handle [open $::env(DEF)]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < $start} { error "no NETS section in $::env(DEF)" }
  set wires 0
  foreach statement [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    set layers [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $statement]
    if {$layers eq ""} continue
    incr wires
    foreach {match layer} $layers {
      if {[layer_level $layer] > $top} {
        lappend faults "$name on $layer"
        break
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box ne "" && [layer_level [lindex $box 4]] > $top} { lappend faults "pin [$bterm getName] on [lindex $box 4]" }
  }
  verdict [expr {$faults eq ""}] routing_layers \
    "signals $lowest to $highest, $wires routed nets, faults: [llength $faults] [lrange $faults 0 3]"
}

run_check supply_layers {
  lassign [dict get $targets supply_layers] lowest highest
  set top [layer_level $highest]
  set used {}
  set faults {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        if {[lsearch $used [$layer getName]] < 0} { lappend used [$layer getName] }
        if {[$layer getRoutingLevel] > $top} { lappend faults "[$net getName] on [$layer getName]" }
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend pins [[$box getTechLayer] getName] }
    }
  }
  set pins [lsort -unique $pins]
  if {$pins ne [dict get $targets supply_pin_layer]} { lappend faults "supply pins on {$pins}" }
  verdict [expr {$used ne "" && $faults eq ""}] supply_layers \
    "grid on {[lsort $used]}, pins on {$pins}, faults: [llength $faults] [lrange [lsort -unique $faults] 0 3]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
