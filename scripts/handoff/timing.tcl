# ==========================================================================
# timing.tcl : netlist, SPEF and SDC of one level read back
# ==========================================================================

proc fail {message} {
  puts "FAIL handoff-timing $::env(LEVEL) $::env(CORNER): $message"
  exit 1
}

foreach name {LEVEL CORNER NETLIST SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level  $::env(LEVEL)
set corner $::env(CORNER)
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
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
source flow/slice/libraries.tcl
read_corner_libraries $corner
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
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
if {[catch {source $::env(SDC)} message]} { fail "SDC not read: $message" }
if {[get_clocks -quiet clk] eq ""} { fail "SDC defines no clock clk" }
set_propagated_clock [all_clocks]

proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value] || ![string is double -strict $value] || abs($value) > 1e9} {
    fail "no figure in '$command': $text"
  }
  return $value
}
set setup [figure {report_worst_slack -max -digits 2} {worst slack max (\S+)}]
set hold  [figure {report_worst_slack -min -digits 2} {worst slack min (\S+)}]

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

puts "PASS handoff-timing $level $corner: [llength $cells] cells linked, $annotated drivers annotated, [file tail $::env(SDC)] setup WNS $setup hold WNS $hold$through"
