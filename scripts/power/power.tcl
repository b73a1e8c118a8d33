# ==========================================================================
# power.tcl : power of a routed level from its window activity
# ==========================================================================
foreach name {LIBERTY DATABASE SPEF SDC ACTIVITY OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL power: $name is not set"
    exit 1
  }
}

# Design and parasitics
foreach library $::env(LIBERTY) { read_liberty $library }
read_db $::env(DATABASE)
set spef_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $spef_divider
read_spef $::env(SPEF)
sta::set_path_divider /

# The level's own functional constraints, then the clock tree as built
source $::env(SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Window activity
# --------------------------------------------------------------------------
set table [open $::env(ACTIVITY)]
set duration_ps 0
set toggles_of [dict create]
while {[gets $table line] >= 0} {
  if {[regexp {^# duration_ps (\d+)} $line -> duration_ps]} continue
  if {[string match "net\t*" $line]} continue
  lassign [split $line \t] net toggles high known
  dict set toggles_of $net [list $toggles $high $known]
}
close $table
if {$duration_ps == 0 || [dict size $toggles_of] == 0} {
  puts "FAIL power: no window in $::env(ACTIVITY)"
  exit 1
}
set duration_ns [expr {$duration_ps / 1000.0}]

# Densities are given in transitions per ns from here on.
set_cmd_units -time ns

# A net that never left the unknown state in the window is given no
# transitions and a duty of one half.
proc annotation {net} {
  lassign [dict get $::toggles_of $net] toggles high known
  set density [expr {$toggles / $::duration_ns}]
  set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
  return [list $density $duty]
}

set annotated 0
set missing [open $::env(OUT).unannotated.txt w]
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [string map {\\ {}} [get_full_name $port]]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  if {![dict exists $toggles_of $name]} {
    puts $missing "port $name"
    continue
  }
  lassign [annotation $name] density duty
  set_power_activity -input_ports $port -density $density -duty $duty
}
set pin_count 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set pins [get_pins -quiet -of_objects $net]
  incr pin_count [llength $pins]
  if {![dict exists $toggles_of $name]} {
    foreach pin $pins { puts $missing "pin [get_full_name $pin]" }
    continue
  }
  lassign [annotation $name] density duty
  if {[llength $pins] == 0} continue
  set_power_activity -pins $pins -density $density -duty $duty
  incr annotated [llength $pins]
}
close $missing
puts "ACTIVITY window_ns $duration_ns pins $pin_count annotated $annotated"

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
report_power -digits 6 > $::env(OUT).power.rpt
set srams [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
if {[llength $srams] > 0} {
  report_power -digits 6 -instances $srams > $::env(OUT).srams.rpt
} else {
  set empty [open $::env(OUT).srams.rpt w]
  close $empty
}
puts "SRAMS [llength $srams]"
puts "POWER DONE"
