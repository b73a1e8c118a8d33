# ==========================================================================
# scan_reorder.tcl : top scan chains reordered by clock leaf
# ==========================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block getCoreArea] xMin]
set strip [expr {round($::env(SCAN_STRIP_WIDTH) * $dbu)}]
set first_chain $::env(TOP_SCAN_FIRST_CHAIN)

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

proc is_repeater {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

proc leaf_changes {flops} {
  set changes 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[leaf_of $from] ne [leaf_of $to]} { incr changes }
  }
  return $changes
}

# --------------------------------------------------------------------------
# Chains as stitched
# --------------------------------------------------------------------------
# Hold repair puts buffers between a flop's QN and the next SI. The walk
# passes through them and keeps their names, so that those left driving
# nothing can be removed after the restitch.
proc next_flop {net buffers_name} {
  upvar 1 $buffers_name buffers
  set todo [list $net]
  while {$todo ne ""} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} { return $inst }
      if {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers [$inst getName]
          lappend todo [$output getNet]
        }
      }
    }
  }
  return NULL
}

# The pin that takes the last flop's QN towards scan_out: the port itself
# or the input of the port buffer chain
proc tail_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_scan_flop [$driver getInst]]} { return $sink }
    set sink [[$driver getInst] findITerm A]
    if {$sink eq "NULL"} {
      utl::error FLW 957 "[$bterm getName] is driven through [[$driver getInst] getName], not a buffer"
    }
    set net [$sink getNet]
  }
}

# --------------------------------------------------------------------------
# Order by leaf
# --------------------------------------------------------------------------
# Leaf centres take the stitch's serpentine: strips from the west edge,
# taken alternately up and down. Within a leaf each next flop is the
# nearest one left, starting from the scan_in pin.
proc leaf_order {flops start west strip} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [leaf_of $inst] $inst
  }

  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [place_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set column [expr {($x - $west) / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $leaf]
  }

  set order {}
  set last $start
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set left [dict get $groups [lindex $entry 2]]
    while {$left ne ""} {
      set best_distance -1
      set position 0
      foreach inst $left {
        lassign [place_of $inst] x y
        set distance [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set index $position
        }
        incr position
      }
      set inst [lindex $left $index]
      set left [lreplace $left $index $index]
      lappend order $inst
      set last [place_of $inst]
    }
  }
  return $order
}

# --------------------------------------------------------------------------
# Restitch
# --------------------------------------------------------------------------
foreach offset {0 1} {
  set index [expr {$first_chain + $offset}]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    utl::error FLW 957 "scan_in\[$index\] or scan_out\[$index\] is missing or unconnected"
  }
  set head [$input getNet]
  set sink [tail_sink $output]

  set flops {}
  set seen [dict create]
  set buffers {}
  set net $head
  while {[set flop [next_flop $net buffers]] ne "NULL"} {
    if {[dict exists $seen $flop] || [$flop getGroup] ne "NULL"} {
      utl::error FLW 957 "scan chain $index runs into [$flop getName] twice or into a pipeline register"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$flops eq "" || [$sink getNet] ne $net} {
    utl::error FLW 957 "scan chain $index does not end at the sink of scan_out\[$index\]"
  }

  set start [place_of $input]
  set order [leaf_order $flops $start $west $strip]
  # The port nets are held once the tree is built, so the chain starts
  # behind a buffer of its own, which leaves its first hop to hold repair.
  set source [odb::dbNet_create $block port_net_scan_in_$index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_scan_in_$index]
  [$buffer findITerm A] connect $head
  [$buffer findITerm Y] connect $source
  set box [$input getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $source
    set source [[$inst findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $source

  # Dangling repair buffers
  # A buffer chain on an old hop empties from its far end, so the list is
  # gone through again until nothing more is removed.
  set removed 0
  set buffers [lsort -unique $buffers]
  while {1} {
    set kept {}
    foreach name $buffers {
      set buffer [$block findInst $name]
      set out [[output_of $buffer] getNet]
      if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr removed
      } else {
        lappend kept $name
      }
    }
    if {[llength $kept] == [llength $buffers]} break
    set buffers $kept
  }

  set leaves [llength [lsort -unique [lmap inst $order { leaf_of $inst }]]]
  utl::info FLW 956 [format "scan chain %d: %d flip-flops over %d clock leaves, %d leaf changes before, %d after, %d buffers removed" \
    $index [llength $order] $leaves [leaf_changes $flops] [leaf_changes $order] $removed]
}
