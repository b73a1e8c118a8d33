# ==========================================================================
# cts_balance.tcl : macro clock pins joined to the built tree
# ==========================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Least-squares line through {x y} pairs: {intercept slope}
proc line_fit {points} {
  set count [llength $points]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
  if {abs($spread) < 1e-9} {
    return [list [expr {$sum_y / $count}] 0.0]
  }
  set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $spread}]
  list [expr {($sum_y - $slope * $sum_x) / $count}] $slope
}

# Rising clock arrival at a pin, midway between early and late, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 981 "no rising clock arrival at $pin in scene $scene"
  }
  expr {($early + $late) / 2.0}
}

# Clock latency inside a hardened block from its timing view: midway
# between its earliest and latest sinks (min_ and max_clock_tree_path),
# for a rising edge of the given slew at its pin. An SRAM view has none.
proc block_latency {liberty cell pin slew} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]
      || ![regexp -indices -start [lindex $found 1] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} {
    utl::error FLW 982 "no $cell/$pin in $liberty"
  }
  set start [lindex $found 1]
  regexp -indices -start $start {pin\s*\(} $text following
  set body [string range $text $start [expr {[info exists following] ? [lindex $following 0] : "end"}]]
  set ends {}
  foreach kind {min max} {
    set pattern "${kind}_clock_tree_path.*?cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $body -> template values]} {
      return 0.0
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] == 1} {
      lappend ends [lindex $values 0]
      continue
    }
    regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
    set index [split [string map {" " ""} $index] ,]
    set at [expr {max(1, min([llength $index] - 1, [llength [lmap edge $index { if {$edge < $slew} { set edge } else continue }]]))}]
    set x0 [lindex $index [expr {$at - 1}]]
    set x1 [lindex $index $at]
    set y0 [lindex $values [expr {$at - 1}]]
    set y1 [lindex $values $at]
    lappend ends [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}
}

# --------------------------------------------------------------------------
# Register tree
# --------------------------------------------------------------------------
# Nets from the clock port through the tree's buffers, each with the place
# of its driver. Clock gates end the walk, so no macro is gated.
proc register_tree {block} {
  set clock_port [$block findBTerm clk]
  set root [$clock_port getNet]
  set tree [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq $root} {
      dict set tree [$net getName] [list "" [centre [$clock_port getBBox]]]
    } else {
      set driver [$net getFirstOutput]
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      dict set tree [$net getName] [list $name [centre [$driver getBBox]]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $tree
}

proc register_mean {} {
  dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]
}

# --------------------------------------------------------------------------
# Timing with the tree
# --------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
set tree [register_tree $block]
set register_mean [register_mean]
utl::info FLW 983 [format "register tree of %d nets, mean register clock arrival %.1f ps slow, %.1f ps fast" \
  [dict size $tree] [dict get $register_mean slow] [dict get $register_mean fast]]

# --------------------------------------------------------------------------
# Macro pins
# --------------------------------------------------------------------------
# A macro's registers see its clock pin plus its own latency, which its
# timing view gives (none for an SRAM); a buffer beside the pin drives it
# with an edge of about 20 ps. The last buffer of each branch stands 3 um
# off the pin, in the spine for a slice and in the queue channel for an
# SRAM.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry macro pin master
  set latency [dict create slow 0.0 fast 0.0]
  set at [centre [[[$block findInst $macro] findITerm $pin] getBBox]]

  # An SRAM keeps its own tree buffer 3 um off its pin, now behind its
  # clock gate, which would drive the pin with a slow edge. The gate stands
  # beside the buffer.
  if {[string match ICG* $master]} {
    set gate [$block findInst $macro]
    set sram ""
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set sram $load }
    }
    set sram_at [centre [$sram getBBox]]
    set step [expr {[[$sram getInst] getOrient] eq "MY" ? 3 : -3}]
    set at [list [expr {[lindex $sram_at 0] + $step * $dbu}] [lindex $sram_at 1]]
    set sram_name [[$sram getInst] getName]
    insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -load_pins [get_pins $sram_name/clk] \
      -location [list [expr {[lindex $at 0] / double($dbu)}] [expr {[lindex $at 1] / double($dbu)}]] \
      -buffer_name ${sram_name}_clock -net_name ${sram_name}_clock
    $gate setLocation [lindex $at 0] [lindex $at 1]
    $gate setPlacementStatus PLACED
    dict set macros $macro [list $pin $master $latency $at]
    continue
  }
  if {$master eq "fmc_slice"} {
    set views [list $::env(SLICE_LIB_SLOW) $::env(SLICE_LIB_FAST)]
  } else {
    set views [list $::env(SRAM_LIB) $::env(SRAM_LIB)]
  }
  foreach scene {slow fast} liberty $views {
    dict set latency $scene [block_latency $liberty $master $pin 20.0]
  }
  if {$master eq "fmc_slice"} {
    set step [expr {[lindex $at 1] > $middle_y ? -3 : 3}]
    set at [list [lindex $at 0] [expr {[lindex $at 1] + $step * $dbu}]]
  } else {
    set step [expr {[[$block findInst $macro] getOrient] eq "MY" ? 3 : -3}]
    set at [list [expr {[lindex $at 0] + $step * $dbu}] [lindex $at 1]]
  }
  dict set macros $macro [list $pin $master $latency $at]
}

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------
# A branch is a chain of buffers no more than 80 um apart from a tap net of
# the tree to the macro pin, the last buffer beside the pin.
set buffer_cell $::env(TOP_CLOCK_BUFFER)
set tolerance   8.0
set reach       [expr {80.0 * $dbu}]

proc build_branch {macro pin tap from to} {
  upvar buffer_cell buffer_cell reach reach dbu dbu block block
  [[$block findInst $macro] findITerm $pin] connect [$block findNet $tap]
  set stages [expr {max(1, int(ceil([distance $from $to] / $reach)))}]
  set loads [get_pins $macro/$pin]
  set added {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {([lindex $to 0] + $share * ([lindex $from 0] - [lindex $to 0])) / double($dbu)}]
    set y [expr {([lindex $to 1] + $share * ([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
    set name [get_full_name [insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list $x $y] -buffer_name ${macro}_clock -net_name ${macro}_clock]]
    lappend added $name
    set loads [get_pins $name/A]
  }
  return $added
}

proc remove_branch {macro pin added} {
  upvar block block
  set tap [[[$block findInst [lindex $added end]] findITerm A] getNet]
  [[$block findInst $macro] findITerm $pin] disconnect
  foreach name $added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && $net ne $tap && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# --------------------------------------------------------------------------
# Delay ahead of the register tree
# --------------------------------------------------------------------------
# A slice far from the clock port cannot be reached early enough, even by
# a branch straight from the port, when its own latency is long. The whole
# register tree is then delayed at its root, behind the port net from which
# the slice branches leave, until every slice can meet the register mean.
set clock_port [$block findBTerm clk]
set port_net [[$clock_port getNet] getName]
set port_at [centre [$clock_port getBBox]]
set needed [dict get $register_mean slow]
dict for {macro entry} $macros {
  lassign $entry pin master latency at
  if {[dict get $latency slow] == 0.0} continue
  set added [build_branch $macro $pin $port_net $port_at $at]
  estimate_parasitics -placement
  set needed [expr {max($needed, [rise_arrival $macro/$pin slow] + [dict get $latency slow])}]
  remove_branch $macro $pin $added
}
set root_x [expr {[$core xMin] / double($dbu) + 3.0}]
set root_y [expr {[lindex $port_at 1] / double($dbu)}]
set root_delays 0
while {[dict get $register_mean slow] < $needed - $tolerance && $root_delays < 20} {
  set loads [lmap iterm [[$block findNet $port_net] getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $root_x $root_y] \
    -buffer_name clock_root_delay -net_name clock_root_delay
  incr root_delays
  estimate_parasitics -placement
  set register_mean [register_mean]
}
if {$root_delays} {
  set tree [register_tree $block]
}
utl::info FLW 984 [format "%d root delay cells, mean register clock arrival %.1f ps slow, %.1f ps fast" \
  $root_delays [dict get $register_mean slow] [dict get $register_mean fast]]

set tap_arrival [dict create]
dict for {net entry} $tree {
  set driver [lindex $entry 0]
  dict set tap_arrival $net [expr {$driver eq "" ? 0.0 : [rise_arrival $driver slow]}]
}

# --------------------------------------------------------------------------
# Macro branches
# --------------------------------------------------------------------------
# Each macro gets its branch from the tree net whose arrival, with the
# branch, comes nearest to the register mean less the macro's latency, at
# the slow and the fast corner alike. A branch is built of the tree's own
# buffer, so that it scales with the tree from corner to corner; an early
# branch gets further stages of that buffer, never weaker delay cells.
# The routed register tree arrives later against the branches than the
# placement estimate gives, because its wires run on M2 to M7 and not on
# M5 alone. A slice branch aims that much later (TOP_SLICE_CLOCK_SHIFT,
# ps at SS and FF, measured by the flat timing of a routed top).
set ::slice_clock_shift [dict create slow [lindex $::env(TOP_SLICE_CLOCK_SHIFT) 0] fast [lindex $::env(TOP_SLICE_CLOCK_SHIFT) 1]]

proc branch_offsets {macro pin latency} {
  upvar register_mean register_mean
  set shift [expr {[string match u_slice* $macro] ? $::slice_clock_shift : [dict create slow 0 fast 0]}]
  set offsets {}
  foreach scene {slow fast} {
    lappend offsets [expr {[rise_arrival $macro/$pin $scene] + [dict get $latency $scene] - [dict get $register_mean $scene] - [dict get $shift $scene]}]
  }
  return $offsets
}

# Worst of the two corners; a late branch cannot be padded
proc branch_cost {offsets} {
  upvar tolerance tolerance
  lassign $offsets slow fast
  set worst [expr {max(abs($slow), abs($fast))}]
  expr {max($slow, $fast) > $tolerance ? 1000.0 + $worst : $worst}
}

# A stage taken back: its loads return to its input net.
proc undo_buffer {name} {
  upvar block block
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# A long branch to an SRAM tracked the register tree's estimate, not its
# routed delay, and the routed SRAMs came 100 to 160 ps early at SS, which
# the read data paid for in hold buffers. Each SRAM instead gets one tree
# buffer beside its pin, fed TOP_SRAM_CLOCK_LIFT levels above the nearest
# register leaf, so that it follows the routed tree.
proc sram_tap {tree at lift} {
  upvar block block
  set best ""
  set best_distance 0
  dict for {net entry} $tree {
    set registers 0
    foreach iterm [[$block findNet $net] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers || [lindex $entry 0] eq ""} continue
    set distance [distance [lindex $entry 1] $at]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 985 "no register leaf in the tree"
  }
  set tap [[[$block findInst [lindex [split [lindex [dict get $tree $best] 0] /] 0]] findITerm A] getNet]
  for {set level 0} {$level < $lift} {incr level} {
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set tap [[[$driver getInst] findITerm A] getNet]
  }
  $tap getName
}

set reports {}
dict for {macro entry} $macros {
  lassign $entry pin master latency at
  if {$master ne "fmc_slice"} {
    set tap [sram_tap $tree $at [expr {$::env(TOP_SRAM_CLOCK_LIFT) + ([string match ICG* $master] ? $::env(TOP_SRAM_GATE_LIFT) : 0)}]]
    set added [build_branch $macro $pin $tap [lindex [dict get $tree $tap] 1] $at]
    estimate_parasitics -placement
    lappend reports [format "%-30s %-22s %2d %2d %7.1f %7.1f %+7.1f %+7.1f" $macro $tap [llength $added] 0 \
      [rise_arrival $macro/$pin slow] [rise_arrival $macro/$pin fast] \
      [expr {[rise_arrival $macro/$pin slow] - [dict get $register_mean slow]}] \
      [expr {[rise_arrival $macro/$pin fast] - [dict get $register_mean fast]}]]
    continue
  }
  set target [expr {[dict get $register_mean slow] - [dict get $latency slow]}]

  # Taps are tried in the order of a guess of the branch delay, a fixed
  # part and a part per um, both fitted again to the trials so far.
  set fixed 25.0
  set slope 0.4
  set samples {}
  set tried {}
  set best ""
  for {set trial 0} {$trial < 40} {incr trial} {
    set ranked {}
    dict for {net entry} $tree {
      if {$net in $tried} continue
      set gap [expr {[distance [lindex $entry 1] $at] / double($dbu)}]
      set guess [expr {[dict get $tap_arrival $net] + $fixed + $slope * $gap}]
      lappend ranked [list [expr {abs($guess - $target)}] $net $gap]
    }
    if {![llength $ranked]} break
    lassign [lindex [lsort -real -index 0 $ranked] 0] - tap gap
    lappend tried $tap
    set added [build_branch $macro $pin $tap [lindex [dict get $tree $tap] 1] $at]
    estimate_parasitics -placement
    set arrival [rise_arrival $macro/$pin slow]
    set offsets [branch_offsets $macro $pin $latency]
    remove_branch $macro $pin $added
    set cost [branch_cost $offsets]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $tap $cost]
    }
    if {$cost <= $tolerance / 2} break
    lappend samples [list $gap [expr {$arrival - [dict get $tap_arrival $tap]}]]
    if {[llength $samples] >= 2} {
      lassign [line_fit $samples] fixed slope
    }
  }

  set tap [lindex $best 0]
  set added [build_branch $macro $pin $tap [lindex [dict get $tree $tap] 1] $at]
  estimate_parasitics -placement
  set cost [branch_cost [branch_offsets $macro $pin $latency]]
  set stages 0
  # Further stages go ahead of the last buffer while they bring both
  # corners nearer the mean.
  while {$stages < 8} {
    set extra [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [lindex $added 0]/A] \
      -location [list [expr {[lindex $at 0] / double($dbu)}] [expr {[lindex $at 1] / double($dbu)}]] \
      -buffer_name ${macro}_clock_stage -net_name ${macro}_clock_stage]
    estimate_parasitics -placement
    set trial_cost [branch_cost [branch_offsets $macro $pin $latency]]
    if {$trial_cost >= $cost} {
      undo_buffer [get_full_name $extra]
      estimate_parasitics -placement
      break
    }
    set cost $trial_cost
    set added [linsert $added 0 [get_full_name $extra]]
    incr stages
  }

  set arrival [dict create]
  foreach scene {slow fast} {
    dict set arrival $scene [rise_arrival $macro/$pin $scene]
  }
  lappend reports [format "%-30s %-22s %2d %2d %7.1f %7.1f %+7.1f %+7.1f" $macro $tap \
    [expr {[llength $added] - $stages}] $stages [dict get $arrival slow] [dict get $arrival fast] \
    [expr {[dict get $arrival slow] + [dict get $latency slow] - [dict get $register_mean slow]}] \
    [expr {[dict get $arrival fast] + [dict get $latency fast] - [dict get $register_mean fast]}]]
}

puts "Macro clock branches: buffers, added stages, pin arrival slow and fast,"
puts "and the macro's registers against the register mean, slow and fast (ps)"
puts [join $reports \n]

# --------------------------------------------------------------------------
# Repair with the tree
# --------------------------------------------------------------------------
# Output port buffers
# The scan stitch hangs the port of a top chain on the last flop's own net,
# which also feeds logic, so such a port gets a buffer of its own here.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
  }
  if {[string match TIE* $driver] || ([string match BUF* $driver] && $loads == 0)} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set port_net [odb::dbNet_create $block port_net_$name]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 981 "[$bterm getName] buffered by port_buffer_$name"
}
global_connect

source [file join [file dirname [info script]] scan_reorder.tcl]
global_connect

# The port delays follow the built tree, so the constraints are read again
# before repair. Hold waits for the global routes, since the placement
# estimate of the tree differs from the routed one by tens of ps.
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Port nets and port buffers held
# Repair after global routing once moved a load of exp_ready onto its port
# net, and with the net held it removed the buffer of scan_out[8] instead.
# Both leave a port with no buffer. The port nets and the cells on them are
# held from here on, so that later repair works behind the port buffers.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
