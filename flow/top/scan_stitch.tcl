# ==========================================================================
# scan_stitch.tcl : the top's own two chains, stitched west to east
# ==========================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(SCAN_STRIP_WIDTH) * $dbu)}]
set first_chain $::env(TOP_SCAN_FIRST_CHAIN)

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# scan_in is on the west edge and scan_out on the east edge. The flops are
# split at their median height into a south and a north chain, and each
# chain runs east through vertical strips taken alternately up and down.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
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
