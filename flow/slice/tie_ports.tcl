# ==========================================================================
# tie_ports.tcl : one tie cell for each constant output port
# ==========================================================================

# Timing-driven global placement removes the port buffers, which leaves
# constant output ports together on one tie net. The top's wires meet the
# slice pins, so one net inside the slice would short their top nets. Each
# extra port is moved to a new tie of the same master beside its pin.
set block [ord::get_db_block]

proc tie_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs 0
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs == 0} {
      return $iterm
    }
  }
  return NULL
}

# --------------------------------------------------------------------------
# Shared tie nets
# --------------------------------------------------------------------------
set shared {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 1 && [tie_output $net] ne "NULL"} {
    lappend shared $net
  }
}

# --------------------------------------------------------------------------
# New ties beside the pins
# --------------------------------------------------------------------------
# The port that gives the net its name stays on the old tie.
set added {}
foreach net $shared {
  set tie [tie_output $net]
  set master [[$tie getInst] getMaster]
  set output [[$tie getMTerm] getName]
  set names {}
  foreach port [$net getBTerms] {
    lappend names [$port getName]
  }
  set names [lsort -dictionary $names]
  set kept [$net getName]
  if {$kept ni $names} {
    set kept [lindex $names 0]
  }

  foreach name $names {
    if {$name eq $kept} {
      continue
    }
    set port [$block findBTerm $name]
    set label [string map {[ _ ] {}} $name]
    set inst [odb::dbInst_create $block $master tie_$label]
    if {$inst eq "NULL"} {
      utl::error FLW 943 "no room for the tie instance of $name"
    }
    set own [$block findNet $name]
    if {$own ne "NULL"} {
      if {[llength [$own getITerms]] + [llength [$own getBTerms]] > 0} {
        set own [odb::dbNet_create $block tie_$label]
      }
    } else {
      set own [odb::dbNet_create $block $name]
    }
    $port disconnect
    $port connect $own
    [$inst findITerm $output] connect $own

    set pin [$port getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best NULL
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$pin_x < [$box xMin] || $pin_x >= [$box xMax]} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 944 "no row beside the pin of $name"
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set x [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]
    utl::info FLW 945 "$name tied by [$inst getName] at [expr {$x / double([$block getDbUnitsPerMicron])}] um, apart from [$net getName]"
  }
}

# --------------------------------------------------------------------------
# Legalize and connect the supply
# --------------------------------------------------------------------------
if {[llength $added] > 0} {
  detailed_placement
  check_placement
  global_connect
}
utl::info FLW 946 "[llength $added] tied ports given a tie of their own"
