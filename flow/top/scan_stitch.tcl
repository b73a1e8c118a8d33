# ==========================================================================
# scan_stitch.tcl : registers beside the slices, and the top's chains
# ==========================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(SCAN_STRIP_WIDTH) * $dbu)}]
set first_chain $::env(TOP_SCAN_FIRST_CHAIN)

# --------------------------------------------------------------------------
# Scan pipeline registers
# --------------------------------------------------------------------------
# Each slice chain passes a register beside the slice on the way in and on
# the way out, and one at the east edge before its port, because neither
# the spine nor the die can be crossed within a cycle. They are placed
# there, each held in a small region, and take no part in the top's own
# chains. Their SI joins their D, so that they shift what they capture.
set pipeline {}
foreach inst [$block getInsts] {
  if {[regexp {^(scan_(?:in|out)_(?:near|east)_q)\\?\[([0-9]+)\\?\]} [$inst getName] -> stage bit]} {
    dict set pipeline $stage $bit $inst
  }
}

# Spot of each register: 5 um inside the east edge at its port, or 5 um
# off its slice pin into the spine, clear of the rows cut around the slices
proc pipeline_spot {block stage bit} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {$stage eq "scan_out_east_q"} {
    set box [[$block findBTerm "scan_out\[$bit\]"] getBBox]
    return [list [expr {[$core xMax] - 5 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set slice [$block findInst "u_slice[expr {$bit / 2}]"]
  set pin [expr {$stage eq "scan_in_near_q" ? "scan_in" : "scan_out"}]
  set box [[$slice findITerm "$pin\[[expr {$bit % 2}]\]"] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {$y > ([$core yMin] + [$core yMax]) / 2 ? -5 : 5}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$y + $step * $dbu}]]
}

# One region holds the four near registers of each slice and one the east
# registers, since the placer takes regions that do not overlap. Each spans
# its spots with 6 um to spare, on the row and site grid.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]
set spare [expr {6 * $dbu}]
set areas [dict create]
dict for {stage bits} $pipeline {
  dict for {bit inst} $bits {
    set area [expr {$stage eq "scan_out_east_q" ? "scan_east" : "scan_slice[expr {$bit / 2}]"}]
    dict lappend areas $area [list $inst {*}[pipeline_spot $block $stage $bit]]
  }
}

set held 0
dict for {area members} $areas {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set x0 [expr {max([$core xMin], ([tcl::mathfunc::min {*}$xs] - $spare) / $site_width * $site_width)}]
  set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $spare)}]
  set y0 [expr {max([$core yMin], [$core yMin] + ([tcl::mathfunc::min {*}$ys] - $spare - [$core yMin]) / $row_height * $row_height)}]
  set y1 [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $spare)}]
  set region [odb::dbRegion_create $block $area]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $area]
  foreach member $members {
    lassign $member inst x y
    $group addInst $inst
    $inst setLocation $x $y
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    incr held
  }
}
if {$held != 0 && $held != 24} {
  utl::error FLW 954 "found $held scan pipeline registers, not 3 for each of the 8 slice chains"
}
utl::info FLW 955 "$held scan pipeline registers placed beside their pins"

# --------------------------------------------------------------------------
# Reset copies
# --------------------------------------------------------------------------
# Each slice takes rst_n from its own copy of the second reset stage, placed
# 5 um off its pin into the spine, so that the four paths are equally short
# and hold repair pads them alike into the port's window. The copies stay
# on the top's chains, which are ordered after this move.
set copies 0
foreach number {0 1 2 3} {
  set slice [$block findInst "u_slice$number"]
  set copy [$block findInst "rst_slice${number}\$_DFF_P_"]
  if {$slice eq "NULL" || $copy eq "NULL"} {
    utl::error FLW 956 "no slice u_slice$number or no reset copy rst_slice$number"
  }
  set box [[$slice findITerm rst_n] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {$y > ([$core yMin] + [$core yMax]) / 2 ? -5 : 5}]
  $copy setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$y + $step * $dbu}]
  incr copies
}
if {$copies != 4} {
  utl::error FLW 957 "placed $copies reset copies, not one for each of the 4 slices"
}
utl::info FLW 958 "$copies reset copies placed beside their slices' rst_n pins"

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# scan_in is on the west edge and scan_out on the east edge. The flops are
# split at their median height into a south and a north chain, and each
# chain runs east through vertical strips taken alternately up and down.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 951 "no scan flip-flops to stitch"
}
set flops [lsort -integer -index 2 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set west [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 1 }]]

set chains {}
foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
  set keyed {}
  foreach flop $part {
    lassign $flop inst x y
    set column [expr {($x - $west) / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lappend chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
foreach chain $chains offset {0 1} {
  set index [expr {$first_chain + $offset}]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 952 "scan_in\[$index\] or scan_out\[$index\] is missing"
  }

  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  set count 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_[incr count]"]
      $iterm connect $net
    } else {
      incr count
    }
  }

  # The RTL drives this scan_out low. Its tie cell, or the port buffer in
  # front of the port, is moved over to the last flop of the chain.
  set tied [$output getNet]
  set sink $output
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
      set tied [$sink getNet]
    }
  }
  $sink disconnect
  $sink connect $net

  # Where the port sat on the tie net itself, that net still carries the
  # port's name and other constant loads. It is renamed, or the netlist
  # would join those loads to the port again.
  if {[$tied getName] eq [$output getName]} {
    $tied rename "scan_tie_$index"
  }
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1
        && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      break
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  utl::info FLW 953 "scan chain $index: $count flip-flops"
}

# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------
source $::env(SPARE_TCL)
