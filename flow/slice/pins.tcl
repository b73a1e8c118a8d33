# ==========================================================================
# pins.tcl : port pins along the south edge, grouped by interface
# ==========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set layer M5
set track_offset 0.012
set track_pitch 0.048

# --------------------------------------------------------------------------
# Groups, west to east
# --------------------------------------------------------------------------
# Each group is spread evenly over its stretch of the edge, given as shares
# of the die width. The broadcast enters at the west, the eviction bus
# leaves at the east, and the clock is in the middle.
proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports -quiet $pattern]] {
      lappend found [get_name $port]
    }
  }
  return $found
}

set groups [list \
  0.04 0.40 [ports_like {upd_valid upd_flush upd_learn upd_set* upd_key* upd_bytes* upd_flags* upd_time* upd_credit}] \
  0.41 0.49 [ports_like {rst_n cfg_* now* scan_en scan_in*}] \
  0.50 0.50 [ports_like {clk}] \
  0.51 0.56 [ports_like {stat_* scan_out*}] \
  0.58 0.96 [ports_like {evt_credit evt_valid evt_data*}]]

set placed 0
foreach {from to names} $groups {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) * $die_width / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set x [expr {$die_left + $from * $die_width + $index * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
    incr index
    incr placed
  }
}

# Every port must have found its group
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 911 "placed $placed pins of $ports ports"
}
