# ==========================================================================
# sram_clock.tcl : SRAM clock gates, clock arrival and read paths
# ==========================================================================

proc fail {message} {
  puts "FAIL sram-clock: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set database [need DATABASE]
set spef     [need SPEF]
set sdc      [need SDC]
set corner   [need CORNER]
set gated    [need GATED]
set limit_um [need GATE_DISTANCE_UM]
foreach path [list $database $spef $sdc] {
  if {![file readable $path]} { fail "$path is missing" }
}

# --------------------------------------------------------------------------
# Libraries, layout and parasitics
# --------------------------------------------------------------------------
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                     OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                     SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    if {![file readable $libraries/asap7sc7p5t_$name]} { fail "Liberty $name is missing" }
    read_liberty $libraries/asap7sc7p5t_$name
  }
}
read_liberty $libraries/fakeram_256x128.lib
foreach path [split [expr {[info exists ::env(EXTRA_LIBERTY)] ? $::env(EXTRA_LIBERTY) : ""}]] {
  if {$path eq ""} continue
  if {![file readable $path]} { fail "Liberty $path is missing" }
  read_liberty $path
}
read_db $database
read_spef $spef
set_cmd_units -time ps -capacitance fF
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { return "" }
  get_property [lindex $paths 0] slack
}

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { return "" }
  get_property [lindex $paths 0] slack
}

# --------------------------------------------------------------------------
# Register clock arrival
# --------------------------------------------------------------------------
set register_sum 0.0
set registers 0
foreach cell [get_cells *] {
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  set register_sum [expr {$register_sum + [rise_arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]}]
  incr registers
}
if {$registers == 0} { fail "no registers" }
set register_mean [expr {$register_sum / $registers}]

# --------------------------------------------------------------------------
# Each SRAM
# --------------------------------------------------------------------------
set sram_count 0
set far 0
set worst_read ""
set worst_enable ""
set worst_input ""
set worst_hold ""
puts [format "%-44s %-40s %8s %8s %8s %8s %8s %8s" SRAM "Clock gate" "Gate um" "Clock" "Read" "Enable" "Inputs" "Hold"]
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "fakeram_256x128"} continue
  incr sram_count
  set name [get_full_name $cell]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  set drivers [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]

  # through the SRAM's own clock buffers
  while {[llength $drivers] == 1 && [string match BUF* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    set buffer_input [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    set drivers [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
  }
  set gate "-"
  set gate_um "-"
  set enable "-"
  if {[llength $drivers] == 1 && [string match ICG* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    set gate_cell [get_cells -of_objects $drivers]
    set gate [get_full_name $gate_cell]
    lassign [centre [[sta::sta_to_db_inst $gate_cell] getBBox]] gate_x gate_y
    lassign [centre [[[sta::sta_to_db_inst $cell] findITerm clk] getBBox]] pin_x pin_y
    set gate_um [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]
    if {$gate_um > $limit_um} { incr far }
    set enable [worst_slack -to [get_pins -of_objects $gate_cell -filter "lib_pin_name == ENA"]]
    if {$worst_enable eq "" || $enable < $worst_enable} { set worst_enable $enable }
    set gate_um [format %.1f $gate_um]
  } elseif {$gated} {
    fail "$name is not clocked by a clock gate"
  }
  set clock [expr {[rise_arrival $clock_pin] - $register_mean}]
  set read [worst_slack -through [get_pins -of_objects $cell -filter "direction == output"]]
  set input [worst_slack -to [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]]
  set hold [worst_hold -to [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]]
  foreach {kind value} [list read $read input $input hold $hold] {
    set variable worst_$kind
    if {$value ne "" && ([set $variable] eq "" || $value < [set $variable])} { set $variable $value }
  }
  puts [format "%-44s %-40s %8s %+8.1f %8.1f %8s %8.1f %8.1f" $name $gate $gate_um $clock $read \
    [expr {$enable eq "-" ? "-" : [format %.1f $enable]}] $input $hold]
}

puts [format "SUMMARY corner %s srams %d register_mean_ps %.1f worst_read_ps %.1f worst_input_ps %.1f worst_input_hold_ps %.1f worst_enable_ps %s far_gates %d" \
  $corner $sram_count $register_mean $worst_read $worst_input $worst_hold \
  [expr {$worst_enable eq "" ? "-" : [format %.1f $worst_enable]}] $far]
if {$sram_count == 0} { fail "no SRAMs" }
if {$far} { fail "$far clock gates stand more than $limit_um um from their SRAM pin" }
puts "PASS sram-clock"
