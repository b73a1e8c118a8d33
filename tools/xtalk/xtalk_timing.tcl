# ==========================================================================
# xtalk_timing.tcl : slack plain and under the crosstalk aim
# ==========================================================================

proc fail {message} {
  puts "FAIL xtalk-timing: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc optional {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { return $default }
  return $::env($name)
}

set level    [need LEVEL]
set database [need DATABASE]
set spef     [need SPEF]
set sdc      [need SDC]
set corner   [need CORNER]
set modes    [need MODES]
set prefix   [need OUTPUT_PREFIX]
set delays   [optional DELAYS "max min"]
set classes_on [optional CLASSES 0]
set path_count [optional PATH_NETS 5]
set end_lines  [optional END_LINES 200]
set floors [dict create max [optional SETUP_FLOOR 0] min [optional HOLD_FLOOR 0]]
set extra_liberty [optional EXTRA_LIBERTY [optional SLICE_LIBERTY ""]]
set extra_lef [optional EXTRA_LEF ""]
foreach path [concat $database $spef $sdc $extra_liberty $extra_lef] {
  if {![file readable $path]} { fail "$path is missing" }
}
foreach delay $delays {
  if {$delay ni {max min}} { fail "unknown delay $delay" }
  if {![string is double -strict [dict get $floors $delay]]} { fail "floor [dict get $floors $delay] is no number" }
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
foreach path $extra_liberty { read_liberty $path }
# An .odb of OpenROAD's older schema does not load here, so sign-off's
# layouts come in as DEF over the kit's LEF.
if {[file extension $database] eq ".def"} {
  set lefs $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lefs/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} { read_lef $lefs/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  read_lef $lefs/fakeram_256x128.lef
  foreach path $extra_lef { read_lef $path }
  read_def $database
} else {
  read_db $database
}
set design [[ord::get_db_block] getName]
if {$design ne $level} { fail "$database holds $design, not $level" }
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

proc level_ports {pattern direction} {
  get_ports -quiet -filter "direction == $direction" $pattern
}

proc sram_pins {pattern} {
  get_pins -quiet -filter "direction == input" *.u_ram/$pattern
}

set classes [dict create]
if {$classes_on && $level eq "fmc_top"} {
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
} elseif {$classes_on} {
  set classes [dict create \
    upd_in        [list -from [level_ports upd_* input]] \
    time_cfg_in   [list -from [concat [level_ports now* input] [level_ports cfg_* input]]] \
    misc_in       [list -from [concat [level_ports evt_credit input] [level_ports rst_n input] [level_ports scan_in* input]]] \
    evt_out       [list -to [level_ports evt_* output]] \
    other_out     [list -to [concat [level_ports stat_* output] [level_ports upd_credit output] [level_ports scan_out* output]]] \
    sram_address  [list -to [concat [sram_pins addr_in*] [sram_pins we_in] [sram_pins ce_in]]] \
    sram_data     [list -to [concat [sram_pins wd_in*] [sram_pins w_mask_in*]]] \
    sram_read     [list -from [get_pins -quiet -filter "direction == output" *.u_ram/rd_out*]] \
  ]
}
foreach {name arguments} $classes {
  if {[llength [lindex $arguments 1]] == 0} { fail "class $name has no pins" }
  puts "CLASS $name [llength [lindex $arguments 1]] objects"
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
set cap 200000

proc worst {delay arguments} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$arguments]
  if {[llength $paths] == 0} { return none }
  format %.1f [get_property [lindex $paths 0] slack]
}

# Worst path of each end below the floor, worst first
proc failing_paths {delay arguments} {
  global cap floors
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -slack_max [dict get $floors $delay] -group_path_count $cap \
               -endpoint_path_count 1 {*}$arguments]
  if {[llength $paths] >= $cap} { fail "failing path list reached its cap" }
  set seen [dict create]
  set kept {}
  foreach path $paths {
    if {[get_property $path slack] >= [dict get $floors $delay]} continue
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $end]} continue
    dict set seen $end 1
    lappend kept $path
  }
  return $kept
}

proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      set name [get_full_name $net]
      if {$name ni $nets} { lappend nets $name }
    }
  }
  return $nets
}

proc report_mode {mode} {
  global classes corner delays prefix path_count end_lines floors
  set started [clock seconds]
  foreach delay $delays {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [failing_paths $delay {}]
    with_output_to_variable text { report_worst_slack -$delay -digits 1 }
    if {![regexp {(-?[\d.]+)} $text -> worst_check]} { fail "report_worst_slack -$delay unreadable: $text" }
    with_output_to_variable text { report_tns -$delay -digits 1 }
    if {![regexp {(-?[\d.]+)} $text -> tns]} { fail "report_tns -$delay unreadable: $text" }
    puts [format "RESULT %s %-9s %-6s all worst %s fail %d floor %s tns %s worst_check %s" \
      $corner $mode $check [worst $delay {}] [llength $paths] [dict get $floors $delay] $tns $worst_check]
    set rank 0
    foreach path [lrange $paths 0 [expr {$end_lines - 1}]] {
      incr rank
      set end [get_full_name [get_property $path endpoint]]
      puts [format "END %s %s %s %d %.1f %s" $corner $mode $check $rank [get_property $path slack] $end]
      if {$rank <= $path_count} {
        puts "NETS $corner $mode $check $rank [path_nets $path]"
      }
    }
    foreach {name arguments} $classes {
      puts [format "CLASS_RESULT %s %-9s %-6s %-17s worst %8s fail %5d" $corner $mode $check $name \
        [worst $delay $arguments] [llength [failing_paths $delay $arguments]]]
    }
    report_checks -path_delay $delay -format full -digits 1 -fields {net cap slew} > ${prefix}_${mode}_${check}.rpt
  }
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
puts "DONE xtalk-timing $level $corner"
