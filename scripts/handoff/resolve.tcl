# ==========================================================================
# resolve.tcl : what the sign-off SDC helper resolves on the signed-off layout
# ==========================================================================
# One level, mode and corner in one OpenROAD session, as sign-off times
# them: the corner's libraries (with sign-off's own copies of the
# sequential ones, see ports.tcl), the kit LEF (and the slice LEF for the
# top) so that the helper tells macros from registers as it does in
# sign-off, the level's sign-off netlist and SPEF, the sign-off variables
# SIGNOFF_CORNER, _ROLE and _MODE, 'set clock_tree_built 1', the helper
# and the project SDC, read from the project root. Every call of a helper
# proc is recorded with what it gave, and the worst setup and hold slack
# of every port is written as the figure that the self-contained hand-off
# SDC must repeat in the plain timer.
#
# In a plain sta session the helper finds no layout database, counts the
# SRAM (and slice) clock pins among the tree's sinks and picks another
# register than sign-off did; hence OpenROAD here, and sta for read-back.

proc fail {message} {
  puts "FAIL handoff-resolve $::env(LEVEL) $::env(MODE) $::env(CORNER): $message"
  exit 1
}

foreach name {LEVEL MODE CORNER NETLIST SPEF SDC HELPER OUT LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(HELPER)]
if {$level eq "fmc_top"} { lappend inputs $::env(SLICE_LIBERTY) $::env(SLICE_LEF) }
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $kit/fakeram_256x128.lef
if {$level eq "fmc_top" && [catch {read_lef $::env(SLICE_LEF)} message]} { fail "slice LEF not read: $message" }

source scripts/handoff/ports.tcl
load_level $level $corner $::env(NETLIST) $::env(SPEF)

# --------------------------------------------------------------------------
# Helper calls, recorded
# --------------------------------------------------------------------------
# The variables that sign-off sets for a mode and corner session.
set role [dict get {SS slow TT typical FF fast} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# The SDC sources the helper itself, which defines the procs anew, so the
# recording wrappers are put back after every 'source' of it.
namespace eval ::resolve {
  variable calls {}
  variable helper [file normalize $::env(HELPER)]

  proc record {command args} {
    set result [uplevel 1 [list ::resolve::real_$command {*}$args]]
    set words {}
    set previous ""
    foreach word $result {
      lappend words [expr {$previous eq "-reference_pin" ? [list pin [get_full_name $word]] : [list word $word]}]
      set previous $word
    }
    lappend ::resolve::calls [list $command $args $words]
    return $result
  }

  # What the helper measured for each clock, kept for the header.
  proc measured {args} {
    set result [uplevel 1 [list ::clock_arrival::real_measure {*}$args]]
    set ::resolve::measures([lindex $result 0]) $result
    return $result
  }

  proc wrap {} {
    foreach command {at_mean_arrival mean_clock_arrival} {
      if {[info commands ::$command] eq ""} { fail "$::resolve::helper defines no $command" }
      if {[info commands ::resolve::real_$command] ne ""} { rename ::resolve::real_$command {} }
      rename ::$command ::resolve::real_$command
      interp alias {} ::$command {} ::resolve::record $command
    }
    if {[info commands ::clock_arrival::measure] ne ""} {
      # Kept in its namespace, where it finds the helper's other procs.
      if {[info commands ::clock_arrival::real_measure] ne ""} { rename ::clock_arrival::real_measure {} }
      rename ::clock_arrival::measure ::clock_arrival::real_measure
      interp alias {} ::clock_arrival::measure {} ::resolve::measured
    }
  }
}
rename ::source ::resolve::real_source
proc ::source {args} {
  set result [uplevel 1 [list ::resolve::real_source {*}$args]]
  if {[file normalize [lindex $args end]] eq $::resolve::helper} { ::resolve::wrap }
  return $result
}
source $::env(HELPER)

# The SDC is read from the project root, where this session runs.
if {[catch {uplevel #0 [list source $::env(SDC)]} message]} { fail "SDC not read: $message" }
if {![llength $::resolve::calls]} { fail "$::env(SDC) calls no helper proc" }
if {[::clock_arrival::macros] eq ""} { fail "the helper finds no macro, so it would count SRAM clock pins as registers" }

# Sign-off reads the SPEF again after the SDC, since a net's reduced model
# is kept once an SDC has asked for an arrival.
if {[catch {read_spef $::env(SPEF)} message]} { fail "SPEF not read again: $message" }
set_signoff_analysis

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------
set stream [open $::env(OUT) w]
foreach {key value} [list level $level mode $mode corner $corner macros [join [::clock_arrival::macros] " "]] {
  puts $stream [join [list $key $value] \t]
}
foreach file $::libraries { puts $stream [join [list liberty $file] \t] }
set picked {}
foreach call $::resolve::calls {
  lassign $call command arguments words
  set text {}
  foreach word $words {
    lassign $word kind value
    lappend text $kind $value
    if {$kind eq "pin" && $value ni $picked} { lappend picked $value }
  }
  puts $stream [join [list call $command [join $arguments " "] {*}$text] \t]
}

# For the header of the hand-off SDC: the mean clock arrival of each clock
# and the arrival at each chosen pin, as the helper measured them (ps).
foreach name [lsort [array names ::resolve::measures]] {
  lassign $::resolve::measures($name) name pins means
  if {[dict size $means] != 1} continue
  puts $stream [join [list mean $name [format %.4f [sta::time_sta_ui [lindex [dict values $means] 0]]] [dict size $pins]] \t]
  dict for {object corners} $pins {
    set pin [get_full_name $object]
    if {$pin in $picked} {
      puts $stream [join [list arrival $name $pin [format %.4f [sta::time_sta_ui [lindex [dict values $corners] 0]]]] \t]
    }
  }
}
set summary [write_port_slacks $stream]
puts $stream end
close $stream

puts "PASS handoff-resolve $level $mode $corner: [llength $::resolve::calls] helper calls, reference pin [join $picked {, }], $summary"
