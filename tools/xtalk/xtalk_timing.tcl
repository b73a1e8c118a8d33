# ==========================================================================
# xtalk_timing.tcl : top slack plain and under the crosstalk aim
# ==========================================================================

proc fail {message} {
  puts "FAIL xtalk-timing: $message"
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
set slice_liberty [need SLICE_LIBERTY]
set modes    [need MODES]
foreach path [list $database $spef $sdc $slice_liberty] {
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
read_liberty $slice_liberty
read_db $database
read_spef $spef
set_cmd_units -time ps -capacitance fF
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

puts "STORED aim {[get_signoff_aim]} parts {[get_signoff_parts]}"
with_output_to_variable annotation { report_parasitic_annotation }
puts "ANNOTATION [string map {\n " | "} [string trim $annotation]]"

# --------------------------------------------------------------------------
# Net classes
# --------------------------------------------------------------------------
proc slice_pins {pattern direction} {
  get_pins -quiet -filter "direction == $direction" u_slice*/$pattern
}

set classes [dict create \
  slice_evt_out     [list -through [slice_pins evt_* output]] \
  slice_other_out   [list -through [concat [slice_pins stat_* output] [slice_pins upd_credit output] [slice_pins scan_out* output]]] \
  slice_upd_in      [list -through [slice_pins upd_* input]] \
  slice_time_cfg_in [list -through [concat [slice_pins now* input] [slice_pins cfg_* input]]] \
  slice_misc_in     [list -through [concat [slice_pins evt_credit input] [slice_pins rst_n input] [slice_pins scan_in* input] [slice_pins scan_en input]]] \
  export_sram       [list -through [get_pins -quiet -filter "direction != internal" u_export.*.u_ram/*]] \
  desc_ports        [list -from [get_ports {desc_valid desc_data[*]}]] \
  exp_ports         [list -through [get_ports {exp_ready exp_valid exp_data[*]}]] \
  scan_reset_ports  [list -from [get_ports {scan_en scan_in[*] rst_n tick}]] \
]
set cures [get_cells -quiet load_slew*]
if {[llength $cures]} {
  dict set classes through_load_slew [list -through [get_pins -quiet -of_objects $cures -filter "direction == output"]]
}
foreach {name arguments} $classes {
  if {[llength [lindex $arguments 1]] == 0} { fail "class $name has no pins" }
  puts "CLASS $name [llength [lindex $arguments 1]] objects"
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
proc worst {delay arguments} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$arguments]
  if {[llength $paths] == 0} { return none }
  format %.1f [get_property [lindex $paths 0] slack]
}

proc failing_through {delay arguments} {
  set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 200000 -endpoint_path_count 1 {*}$arguments]
  if {[llength $paths] >= 200000} { fail "failing path list reached its cap" }
  set ends {}
  foreach path $paths { lappend ends [get_full_name [get_property $path endpoint]] }
  llength [lsort -unique $ends]
}

proc report_mode {mode} {
  global classes corner
  set started [clock seconds]
  set setup [worst max {}]
  set hold  [worst min {}]
  with_output_to_variable text { report_worst_slack -max -digits 1 }
  regexp {(-?[\d.]+)} $text -> setup_check
  with_output_to_variable text { report_tns -max -digits 1 }
  regexp {(-?[\d.]+)} $text -> setup_tns
  with_output_to_variable text { report_tns -min -digits 1 }
  regexp {(-?[\d.]+)} $text -> hold_tns
  puts [format "RESULT %s %-9s all               setup %8s hold %8s setup_fail %5d hold_fail %5d setup_tns %s hold_tns %s worst_slack_check %s" \
    $corner $mode $setup $hold [failing_through max {}] [failing_through min {}] $setup_tns $hold_tns $setup_check]
  foreach {name arguments} $classes {
    puts [format "RESULT %s %-9s %-17s setup %8s hold %8s setup_fail %5d hold_fail %5d" $corner $mode $name \
      [worst max $arguments] [worst min $arguments] [failing_through max $arguments] [failing_through min $arguments]]
  }
  report_checks -path_delay max -format full -digits 1 -fields {net} > $::env(OUTPUT_PREFIX)_${mode}_setup.rpt
  report_checks -path_delay min -format full -digits 1 -fields {net} > $::env(OUTPUT_PREFIX)_${mode}_hold.rpt
  report_check_types -violators -max_delay -min_delay -format end -digits 1 > $::env(OUTPUT_PREFIX)_${mode}_violators.rpt
  puts "TIME $mode [expr {[clock seconds] - $started}] s"
}

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
# The database may hold an aim of its own, so plain timing turns it off
# explicitly rather than trusting the default.
foreach mode $modes {
  switch $mode {
    plain     { set_signoff_aim -off }
    aim       { set_signoff_aim; set_signoff_parts -crosstalk_terms 1 -fitted_terms 1 }
    aim_no_xt { set_signoff_aim; set_signoff_parts -crosstalk_terms 0 -fitted_terms 1 }
    xt_only   { set_signoff_aim; set_signoff_parts -crosstalk_terms 1 -fitted_terms 0 }
    default   { fail "unknown mode $mode" }
  }
  puts "MODE $mode aim {[get_signoff_aim]} parts {[get_signoff_parts]}"
  report_mode $mode
}
puts "DONE xtalk-timing $corner"
