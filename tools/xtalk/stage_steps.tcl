# ==========================================================================
# stage_steps.tcl : where the crosstalk-only setup ends lose their time
# ==========================================================================
# xtalk_timing.tcl loads the layout and writes its plain setup report
# first. Then, for the worst path of every end below SETUP_FLOOR in the
# router's crosstalk-only timing, each pin's arrival there is compared
# with the pin's plain arrival, and the pin where the difference grows
# most is written with that growth. The plain arrival is the pin's worst
# over all paths, so a step can read smaller than it is, never larger.
# STEPS names the output: slack, end, start, largest step, its pin, and
# the whole difference at the end, one end to a line.
set ::env(MODES) plain
set ::env(DELAYS) max
source [file join [file dirname [info script]] xtalk_timing.tcl]
set steps [need STEPS]

proc worst_arrival {object} {
  set value ""
  foreach edge {arrival_max_rise arrival_max_fall} {
    set x [get_property $object $edge]
    if {[string is double -strict $x] && ($value eq "" || $x > $value)} { set value $x }
  }
  if {$value eq ""} { fail "no arrival at [get_full_name $object]" }
  return $value
}

set_signoff_aim
set_signoff_parts -crosstalk_terms 1 -fitted_terms 0
set rows {}
set names [dict create]
foreach path [failing_paths max {}] {
  set points {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    lappend points [list $name [get_property $point arrival]]
    dict set names $name 1
  }
  lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                  [get_full_name [get_property $path startpoint]] $points]
}
if {[llength $rows] == 0} { fail "no crosstalk-only setup end below [dict get $floors max] ps" }
set_signoff_parts -reset
set_signoff_aim -off

set plain [dict create]
foreach name [dict keys $names] {
  set object [get_pins -quiet $name]
  if {[llength $object] != 1} { set object [get_ports -quiet $name] }
  if {[llength $object] != 1} { fail "pin $name not found again" }
  dict set plain $name [worst_arrival $object]
}
set stream [open $steps w]
foreach row $rows {
  lassign $row slack end start points
  set largest 0.0
  set where none
  set before 0.0
  foreach point $points {
    lassign $point name arrival
    set difference [expr {$arrival - [dict get $plain $name]}]
    if {$difference - $before > $largest} {
      set largest [expr {$difference - $before}]
      set where $name
    }
    set before $difference
  }
  puts $stream [format "%.1f %s %s %.1f %s %.1f" $slack $end $start $largest $where $before]
}
close $stream
puts "DONE stage-steps $level $corner [llength $rows] ends"
