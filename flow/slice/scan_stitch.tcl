# ==========================================================================
# scan_stitch.tcl : two scan chains stitched by placed location
# ==========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set strip [expr {round($::env(SCAN_STRIP_WIDTH) * $dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driven_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# The west half of the flops forms chain 0 and the east half chain 1. Each
# chain runs outward through the lower half of its flops and back through
# the upper half, in vertical strips taken alternately up and down, so that
# both of its ends lie near the scan pins in the middle of the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

proc serpentine {flops middle strip outward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {abs($x - $middle) / $strip}]
    if {!$outward} { set column [expr {-$column}] }
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
foreach part $halves {
  set heights [lsort -integer [lmap flop $part { lindex $flop 2 }]]
  set cut [lindex $heights [expr {[llength $heights] / 2}]]
  set lower {}
  set upper {}
  foreach flop $part {
    if {[lindex $flop 2] < $cut} { lappend lower $flop } else { lappend upper $flop }
  }
  lappend chains [concat [serpentine $lower $middle $strip 1] [serpentine $upper $middle $strip 0]]
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
foreach chain $chains index {0 1} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 941 "scan_in\[$index\] or scan_out\[$index\] is missing"
  }

  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }

  set count 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [driven_net [$inst findITerm QN] "scan_chain${index}_[incr count]"]
  }

  # The RTL ties scan_out low. The tie, or the port buffer behind it, now
  # takes the last flop of the chain instead.
  set tied [$output getNet]
  set sink $output
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set sink [$driver findITerm A]
        set tied [$sink getNet]
      }
    }
  }
  $sink disconnect
  $sink connect $net
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $inst
      break
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  utl::info FLW 942 "scan chain $index: $count flip-flops"
}

# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------
source $::env(SPARE_TCL)
