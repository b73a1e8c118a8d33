# ==========================================================================
# abstract.tcl : slice LEF and Liberty read back under the top
# ==========================================================================

proc fail {message} {
  puts "FAIL handoff-abstract: $message"
  exit 1
}

foreach name {SLICE_LEF SLICE_LIBERTY TOP_NETLIST SLICE_DEF PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(SLICE_LEF) $::env(SLICE_LIBERTY) $::env(TOP_NETLIST) $::env(SLICE_DEF)] {
  if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x128.lef
if {[catch {read_lef $::env(SLICE_LEF)} message]} { fail "LEF not read: $message" }

set master [[ord::get_db] findMaster fmc_slice]
if {$master eq "NULL"} { fail "LEF has no macro fmc_slice" }
if {[$master getType] ne "BLOCK"} { fail "fmc_slice is of class [$master getType], not BLOCK" }

# The outline is the die area of the slice DEF.
set stream [open $::env(SLICE_DEF)]
set outline ""
while {[gets $stream line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set outline [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    break
  }
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
}
close $stream
if {$outline eq "" || ![info exists def_units]} { fail "no DIEAREA or UNITS in $::env(SLICE_DEF)" }
set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] * $def_units / $lef_units}] [expr {[$master getHeight] * $def_units / $lef_units}]]
if {$size ne $outline} { fail "macro size $size differs from the slice outline $outline (DEF units)" }

set pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } elseif {[llength [$term getMPins]] == 0} {
    fail "pin [$term getName] has no shape"
  } else {
    lappend pins [$term getName]
  }
}
set pins [lsort $pins]
if {[llength $pins] == 0} { fail "LEF macro fmc_slice has no signal pins" }
if {[lsort $supplies] ne {VDD VSS}} { fail "supply pins are {$supplies}, not VDD and VSS" }
set listing [open $::env(PINS) w]
puts $listing [join $pins \n]
close $listing
puts "abstract: [expr {[$master getWidth] / double($lef_units)}] by [expr {[$master getHeight] / double($lef_units)}] um, [llength $pins] signal pins"

# --------------------------------------------------------------------------
# Timing models
# --------------------------------------------------------------------------
source flow/slice/libraries.tcl
read_corner_libraries SS
foreach file $::env(SLICE_LIBERTY) {
  set library [file rootname [file tail $file]]
  if {[catch {read_liberty $file} message]} { fail "$file not read: $message" }
  set cell [get_lib_cells -quiet $library/fmc_slice]
  if {$cell eq ""} { fail "$file has no cell fmc_slice in a library $library" }
  set bits {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} { lappend bits [get_name $port] }
  }
  set bits [lsort $bits]
  if {$bits ne $pins} {
    set only_lef [lmap pin $pins { if {$pin in $bits} continue; set pin }]
    set only_lib [lmap pin $bits { if {$pin in $pins} continue; set pin }]
    fail "$library pins differ from the LEF: LEF only [lrange $only_lef 0 3], Liberty only [lrange $only_lib 0 3]"
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} { fail "$library/fmc_slice has no timing arcs" }
  puts "$library: [llength $bits] pins, $arcs arc sets"
}

# --------------------------------------------------------------------------
# Top netlist
# --------------------------------------------------------------------------
if {[catch {read_verilog $::env(TOP_NETLIST)} message]} { fail "top netlist not read: $message" }
if {[catch {link_design fmc_top} message]} { fail "top netlist not linked: $message" }
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni {fmc_slice fakeram_256x128}} continue
  dict incr counts $name
  if {$name eq "fmc_slice"} {
    set connected 0
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getMTerm] getName] in $pins} { incr connected }
    }
    if {$connected != [llength $pins]} {
      fail "[$inst getName] connects $connected of [llength $pins] slice pins"
    }
    set cell [[sta::find_instance [$inst getName]] liberty_cell]
    if {$cell eq "NULL"} { fail "[$inst getName] has no timing model" }
  }
}
foreach {name expected} {fmc_slice 4 fakeram_256x128 2} {
  set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  if {$found != $expected} { fail "top netlist places $found $name, not $expected" }
}

puts "PASS handoff-abstract: fmc_slice [lindex $size 0] by [lindex $size 1] DEF units, [llength $pins] pins in LEF and [llength $::env(SLICE_LIBERTY)] Liberty files, 4 slices and 2 SRAMs linked in the top"
