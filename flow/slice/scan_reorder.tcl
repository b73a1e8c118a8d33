# ==========================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# ==========================================================================

# Neighbours in a chain that hang on different leaves of the tree see the
# leaves' skew, and nearly every such shift path needed hold buffers. Each
# chain keeps its flip-flops and ends but now visits one leaf after
# another, so that most shift paths lie within one leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set strip [expr {round($::env(SCAN_STRIP_WIDTH) * $dbu)}]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------------------
# Chains as stitched
# --------------------------------------------------------------------------
# The scan input of a flop may sit behind a repair buffer on the previous
# flop's output. Such buffers are remembered, and removed once they drive
# nothing.
proc next_flop {net buffers_name} {
  upvar 1 $buffers_name buffers
  set todo [list $net]
  while {$todo ne ""} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} { return $inst }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend todo [[output_of $inst] getNet]
      }
    }
  }
  return NULL
}

# The pin that takes the last flop's output towards scan_out: the port
# itself or the input of the buffer chain in front of it
proc tail_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [is_scan_flop $driver]} { return $sink }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
}

# --------------------------------------------------------------------------
# Order by leaf
# --------------------------------------------------------------------------
# Leaves follow the stitched serpentine by their centre: outward through
# the lower half, back through the upper half. Within a leaf each next flop
# is the nearest one left.
proc leaf_order {flops middle strip} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [place_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set heights [lsort -integer [lmap entry $centres { lindex $entry 2 }]]
  set cut [lindex $heights [expr {[llength $heights] / 2}]]
  set keyed {}
  foreach entry $centres {
    lassign $entry leaf x y
    set column [expr {abs($x - $middle) / $strip}]
    if {$y >= $cut} { set column [expr {100000 - $column}] }
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $leaf]
  }

  set order {}
  set last ""
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set left [dict get $groups [lindex $entry 2]]
    while {$left ne ""} {
      if {$last eq ""} {
        set index 0
      } else {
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
foreach index {0 1} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set head [$input getNet]
  set sink [tail_sink $output]

  set flops {}
  set buffers {}
  set net $head
  while {[set flop [next_flop $net buffers]] ne "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  set order [leaf_order $flops $middle $strip]

  # The chain starts behind a buffer at the port. Without one the port met
  # the first flop directly wherever hold repair put no buffer there.
  set source [odb::dbNet_create $block port_net_scan_in_$index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_scan_in_$index]
  [$buffer findITerm A] connect $head
  [$buffer findITerm Y] connect $source
  set core [$block getCoreArea]
  set box [$input getBBox]
  $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $source
    set source [[$inst findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $source

  foreach buffer [lsort -unique $buffers] {
    set out [[output_of $buffer] getNet]
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
    }
  }

  set leaves [llength [lsort -unique [lmap inst $order { [[$inst findITerm CLK] getNet] getName }]]]
  utl::info FLW 961 "scan chain $index: [llength $order] flip-flops over $leaves clock leaves"
}
