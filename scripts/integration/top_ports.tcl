# ==========================================================================
# top_ports.tcl : top clock load, latency and port slack
# ==========================================================================

proc fail {message} {
  puts "FAIL top_ports: $message"
  exit 1
}

proc need_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
  return $::env($name)
}

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF"
}
set process $::env(CORNER)
set netlist [need_file TOP_NETLIST]
set spef    [need_file TOP_SPEF]
set slice   [need_file SLICE_LIB]
set sdc     [need_file TOP_SDC]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
source flow/slice/libraries.tcl
read_corner_libraries $process
read_liberty $slice
read_verilog $netlist
link_design fmc_top
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Clock port
# --------------------------------------------------------------------------
report_net -digits 4 clk

proc rise_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Register clock arrival, macros and clock gates left out
set arrivals {}
set macro_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  if {[get_property $cell is_macro] || [string match fakeram* $master]} {
    lappend macro_pins [list [get_full_name $pin] [rise_arrival $pin]]
    continue
  }
  lappend arrivals [list [rise_arrival $pin] [get_full_name $pin]]
}
if {![llength $arrivals]} {
  fail "no register clock pins"
}
set sorted [lsort -real -index 0 $arrivals]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
puts [format "registers %d, clock arrival mean %.1f ps" [llength $arrivals] $mean]
foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
  puts [format "  %7.1f ps  %s" {*}$entry]
}
foreach entry [lsort -index 0 $macro_pins] {
  lassign $entry name arrival
  puts [format "macro clock pin %-32s %7.1f ps, %+7.1f ps from the register mean" $name $arrival [expr {$arrival - $mean}]]
}

# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

foreach {group direction patterns} {
  desc_in    in  {desc_valid desc_data[*]}
  desc_ready out {desc_ready}
  tick       in  {tick}
  exp_ready  in  {exp_ready}
  exp_out    out {exp_valid exp_data[*]}
  rst_n      in  {rst_n}
  scan_in    in  {scan_en scan_in[*]}
  scan_out   out {scan_out[*]}
} {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    fail "no ports match $patterns"
  }
  set from [expr {$direction eq "in" ? "-from" : "-to"}]
  puts [format "%-11s %-3s setup %8s  hold %8s" $group $direction \
    [worst max $from $ports] [worst min $from $ports]]
}
puts "PASS top_ports: $process"
