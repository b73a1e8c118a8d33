# ==========================================================================
# timing.tcl : netlist, SPEF and SDC of one level read back
# ==========================================================================

proc fail {message} {
  puts "FAIL handoff-timing $::env(LEVEL) $::env(MODE) $::env(CORNER): $message"
  exit 1
}

foreach name {LEVEL MODE CORNER NETLIST SPEF SDC REFERENCE PORTS_OUT LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(REFERENCE)]
if {$level eq "fmc_top"} {
  lappend inputs $::env(SLICE_LIBERTY)
} else {
  lappend inputs $::env(PINS)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The libraries that sign-off timed with, as the resolve session read them.
source scripts/handoff/ports.tcl
set libraries [read_timing_libraries $corner $::env(LIBERTY_COPIES)]
set copies [llength [lmap file $libraries { if {![string match $::env(LIBERTY_COPIES)/* $file]} continue; set file }]]
if {$level eq "fmc_top"} {
  set slice_library [file rootname [file tail $::env(SLICE_LIBERTY)]]
  if {[catch {read_liberty $::env(SLICE_LIBERTY)} message]} { fail "slice Liberty not read: $message" }
  if {[get_lib_cells -quiet $slice_library/fmc_slice] eq ""} {
    fail "$::env(SLICE_LIBERTY) has no cell fmc_slice in a library $slice_library"
  }
}

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
if {[catch {read_verilog $::env(NETLIST)} message]} { fail "netlist not read: $message" }
if {[catch {link_design $level} message]} { fail "netlist not linked: $message" }

# A cell that the libraries do not hold is linked as a black box.
set cells [get_cells -hierarchical *]
set unlinked [lmap cell $cells { if {[$cell liberty_cell] ne "NULL"} continue; get_full_name $cell }]
if {[llength $unlinked]} { fail "[llength $unlinked] cells without a timing model, as [lrange $unlinked 0 3]" }

set counts {}
foreach cell $cells {
  set model [$cell liberty_cell]
  set name [$model name]
  if {$name ni {fmc_slice fakeram_256x128}} continue
  dict incr counts $name
  if {$name eq "fmc_slice" && [[$model liberty_library] name] ne $slice_library} {
    fail "[get_full_name $cell] is linked to [[$model liberty_library] name], not $slice_library"
  }
}
set expected [dict get {fmc_slice {fakeram_256x128 8} fmc_top {fmc_slice 4 fakeram_256x128 2}} $level]
foreach {name number} $expected {
  set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  if {$found != $number} { fail "netlist holds $found $name, not $number" }
}

# The slice ports are the pins of its abstract.
if {$level eq "fmc_slice"} {
  set stream [open $::env(PINS)]
  set pins [lsort [split [string trim [read $stream]] \n]]
  close $stream
  set ports [lsort [lmap port [get_ports *] { if {[$port is_bus]} continue; get_name $port }]]
  if {$ports ne $pins} { fail "netlist ports differ from the LEF pins ([llength $ports] against [llength $pins])" }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
if {[catch {read_spef $::env(SPEF)} message]} { fail "SPEF not read: $message" }

proc has_load {pin} {
  set iterator [$pin connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_hierarchical] && [get_property $other direction] eq "input"} { set found 1 }
  }
  $iterator finish
  return $found
}

# Drivers without loads (spare SRAM outputs, unused slice outputs and top
# inputs) and tie cells carry no parasitics of interest.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] \n]
if {![regexp {Found\s+(\d+)\s+unannotated} [lindex $lines 0] -> listed]} {
  fail "parasitic annotation report not understood"
}
if {![regexp {Found\s+(\d+)\s+partially unannotated} $annotation -> partial]} {
  fail "parasitic annotation report not understood"
}
set loaded {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { fail "unannotated driver $name not found" }
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} { lappend loaded $name }
    continue
  }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[has_load $pin]} { lappend loaded $name }
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
incr drivers [llength [get_ports -quiet * -filter "direction == input"]]
set annotated [expr {$drivers - $listed}]
puts "parasitics: $annotated of $drivers drivers annotated, $listed without (of which [llength $loaded] loaded), $partial partial"
if {$annotated <= 0} { fail "no net got parasitics" }
if {[llength $loaded]} { fail "[llength $loaded] loaded nets without parasitics, as [lrange $loaded 0 3]" }
if {$partial > 0} { fail "$partial drivers only partly annotated" }

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The hand-off SDC stands alone: it sources no file, calls no proc of the
# sign-off SDC helper and reads no sign-off variable. This session has
# neither the helper nor 'clock_tree_built', as a receiver has not.
set stream [open $::env(SDC)]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string match "#*" [string trimleft $line]]} continue
  foreach {pattern what} {
    {(^|[\s;\[])source\s} "sources a file"
    {\m(at_mean_arrival|mean_clock_arrival)\M} "calls a proc of the SDC helper"
    {::env\(|SIGNOFF_} "reads the environment"
  } {
    if {[regexp $pattern $line]} { fail "SDC is not self-contained, line $number $what: [string trim $line]" }
  }
}
close $stream
if {[catch {source $::env(SDC)} message]} { fail "SDC not read: $message" }
if {[get_clocks -quiet clk] eq ""} { fail "SDC defines no clock clk" }
set_signoff_analysis

proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value] || ![string is double -strict $value] || abs($value) > 1e9} {
    fail "no figure in '$command': $text"
  }
  return $value
}
set setup [figure {report_worst_slack -max -digits 2} {worst slack max (\S+)}]
set hold  [figure {report_worst_slack -min -digits 2} {worst slack min (\S+)}]

# --------------------------------------------------------------------------
# Port slack against the session with the project SDC and the helper
# --------------------------------------------------------------------------
# resolve.tcl timed the same netlist and SPEF with the project SDC and the
# sign-off helper at this corner; each port's worst setup and hold slack
# and the worst of the design must agree to within 0.01 ps.
set tolerance 0.01
set stream [open $::env(PORTS_OUT) w]
write_port_slacks $stream
close $stream
proc figures {path} {
  set stream [open $path]
  set found {}
  while {[gets $stream line] >= 0} {
    set words [split $line \t]
    switch -- [lindex $words 0] {
      level - mode - corner { dict set found [lindex $words 0] [lindex $words 1] }
      port  { dict set found "[lindex $words 1] setup" [lindex $words 3]; dict set found "[lindex $words 1] hold" [lindex $words 4] }
      worst { dict set found "worst [dict get {max setup min hold} [lindex $words 1]]" [lindex $words 2] }
    }
  }
  close $stream
  return $found
}
set reference [figures $::env(REFERENCE)]
set mine [figures $::env(PORTS_OUT)]
foreach {key value} [list level $level mode $mode corner $corner] {
  if {![dict exists $reference $key] || [dict get $reference $key] ne $value} {
    fail "$::env(REFERENCE) is not the record of $level $mode $corner"
  }
}
set compared 0
set largest 0.0
set differ {}
dict for {key expected} $reference {
  if {$key in {level mode corner}} continue
  set found [expr {[dict exists $mine $key] ? [dict get $mine $key] : "missing"}]
  if {$expected eq "none" || $found eq "none" || $found eq "missing"} {
    if {$found ne $expected} { lappend differ "$key $found against $expected" }
    continue
  }
  incr compared
  set gap [expr {abs($found - $expected)}]
  set largest [expr {max($largest, $gap)}]
  if {$gap > $tolerance} { lappend differ "$key $found against $expected ps" }
}
if {$compared == 0} { fail "$::env(REFERENCE) holds no slack figure to compare" }
if {[llength $differ]} {
  fail "port slack differs from the helper session at [llength $differ] of [expr {[dict size $reference] - 3}] figures, as [join [lrange $differ 0 2] {, }]"
}
set agree "$compared port and worst slacks as the helper session within [format %.4f $largest] ps ($copies sign-off Liberty copies)"

# Paths end at a slice input and start at a slice output only through
# the arcs of its timing model.
set through ""
if {$level eq "fmc_top"} {
  foreach pin {u_slice0/upd_valid u_slice3/evt_valid} {
    set slack [get_property [get_pins $pin] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e9} { fail "no timed path through $pin" }
    append through ", $pin setup slack [format %.2f $slack]"
  }
}

puts "PASS handoff-timing $level $mode $corner: [llength $cells] cells linked, $annotated drivers annotated, [file tail $::env(SDC)] setup WNS $setup hold WNS $hold, $agree$through"
