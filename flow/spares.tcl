# ==========================================================================
# spares.tcl : spare cell groups placed at clusters of logic
# ==========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
set groups 0
set flop_clock ""
set roles {}
set stream [open $::env(SPARE_PLAN)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*#} $line] || [llength $line] == 0} continue
  switch [lindex $line 0] {
    level {
      if {[lindex $line 1] eq $level} { set groups [lindex $line 2] }
    }
    clock {
      if {[lindex $line 1] eq $level} { set flop_clock [lindex $line 2] }
    }
    cell {
      lappend roles [lrange $line 1 3]
    }
  }
}
close $stream
if {$groups == 0 || [llength $roles] == 0} {
  utl::error FLW 960 "$::env(SPARE_PLAN) has no spare plan for $level"
}
if {$flop_clock ni {tree tie}} {
  utl::error FLW 965 "$::env(SPARE_PLAN) gives no clock line (tree or tie) for $level"
}

# --------------------------------------------------------------------------
# Clusters of placed logic
# --------------------------------------------------------------------------
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $points]

# Start from cells spread evenly along a sort by x, then y, so that the run
# repeats exactly.
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
set centres {}
for {set group 0} {$group < $groups} {incr group} {
  lappend centres [lindex $points [expr {($group * $count + $count / 2) / $groups}]]
}

for {set pass 0} {$pass < 25} {incr pass} {
  set sums [lrepeat $groups {0 0 0}]
  foreach point $points {
    lassign $point x y
    set best 0
    set nearest inf
    set group 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $group
      }
      incr group
    }
    lassign [lindex $sums $best] sx sy members
    lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$members + 1}]]
  }
  set moved 0
  set next {}
  foreach sum $sums centre $centres {
    lassign $sum sx sy members
    if {$members == 0} {
      lappend next $centre
      continue
    }
    set centre_next [list [expr {$sx / $members}] [expr {$sy / $members}]]
    set moved [expr {max($moved, abs([lindex $centre_next 0] - [lindex $centre 0]) + abs([lindex $centre_next 1] - [lindex $centre 1]))}]
    lappend next $centre_next
  }
  set centres $next
  if {$moved < $dbu} break
}
utl::info FLW 961 "spares: $groups groups over $count placed cells, clusters settled after [expr {$pass + 1}] passes"

# The clusters' centres keep the mean distance short, but the plan limits
# the largest. The centre nearest the farthest cell is pulled toward it for
# as long as that shortens the largest distance.
proc farthest {points centres} {
  set worst -1
  foreach point $points {
    lassign $point x y
    set nearest inf
    set group 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $group
      }
      incr group
    }
    if {$nearest > $worst} {
      set worst $nearest
      set result [list $worst $best $point]
    }
  }
  return $result
}

lassign [farthest $points $centres] worst group point
set start $worst
for {set pull 0} {$pull < 30} {incr pull} {
  set improved 0
  foreach share {0.5 0.25 0.1} {
    lassign [lindex $centres $group] cx cy
    lassign $point px py
    set trial [lreplace $centres $group $group \
      [list [expr {round($cx + $share * ($px - $cx))}] [expr {round($cy + $share * ($py - $cy))}]]]
    lassign [farthest $points $trial] trial_worst trial_group trial_point
    if {$trial_worst < $worst} {
      set centres $trial
      lassign [list $trial_worst $trial_group $trial_point] worst group point
      set improved 1
      break
    }
  }
  if {!$improved} break
}
utl::info FLW 964 [format "spares: largest distance to a group %.1f um, %.1f um before %d pulls" \
  [expr {double($worst) / $dbu}] [expr {double($start) / $dbu}] $pull]

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
# Each group is a short row of cells from its cluster's centre. The
# detailed placer makes it legal. Inputs go to the group's own tie cell
# and outputs stay open. On a level whose clock line says tree, the flop
# is clocked from the start, so that the tree takes it as a sink and a
# metal-only change needs no new clock wire; on tie, its clock pin goes to
# the tie as well.
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set site [[lindex [$block getRows] 0] getSite]
set pitch [$site getWidth]
set height [$site getHeight]

set group 0
foreach centre $centres {
  set prefix [format "spare_g%02d" $group]
  lassign $centre x y
  set x [expr {($x / $pitch) * $pitch}]
  set y [expr {($y / $height) * $height}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie0]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set x [expr {$x + [[$tie getMaster] getWidth]}]

  foreach role $roles {
    lassign $role name cell number
    if {$name eq "tie"} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 962 "spare cell $cell is not in the libraries"
    }
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${name}${index}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set terminal [$iterm getMTerm]
        if {[$terminal getIoType] ne "INPUT" || [$terminal getSigType] in {POWER GROUND}} continue
        if {[$terminal getSigType] eq "CLOCK" && $flop_clock eq "tree"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
    }
  }
  incr group
}

global_connect

# Later repair must neither resize nor remove a spare gate or buffer its
# tie. The flops stay free, since the tree builder stops on a flop that
# it may not touch.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name]} continue
  if {[[$inst getMaster] isSequential] && $flop_clock eq "tree"} continue
  set_dont_touch [get_cells $name]
}
foreach net [$block getNets] {
  if {[string match spare_g*_low [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
utl::info FLW 963 "spares: $group groups placed, flops clocked by the $flop_clock"
