# ==========================================================================
# ports.tcl : one level loaded as sign-off times it, and its port slacks
# ==========================================================================
# Shared by resolve.tcl (project SDC with the sign-off helper) and
# timing.tcl (hand-off SDC), so that both time the same netlist, SPEF and
# libraries in the same way and their figures can be compared exactly.

# The kit libraries of one corner, as flow/slice/libraries.tcl reads them,
# but each from the copy that the sign-off run wrote under its liberty/
# folder where there is one: sign-off times with its own copies of the
# sequential libraries, which drop the 'when' of the clock gates' CLK to
# GCLK fall arcs, and in shift mode that moves the clock arrivals. Returns
# the files read.
proc read_timing_libraries {process copies} {
  suppress_msg 1212
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach {family issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set file [glob -nocomplain $folder/asap7sc7p5t_${family}_${flavour}_${process}_nldm_${issue}.lib*]
      if {[llength $file] != 1} { fail "expected one $family $flavour $process library, found {$file}" }
      lappend files [lindex $file 0]
    }
  }
  lappend files $folder/fakeram_256x128.lib
  set read {}
  foreach file $files {
    set copy $copies[regsub {\.gz$} $file ""]
    if {$copies ne "" && [file isfile $copy]} { set file $copy }
    if {[catch {read_liberty $file} message]} { fail "$file not read: $message" }
    lappend read $file
  }
  return $read
}

# Libraries of the corner (and the slice model for the top), netlist and
# SPEF.
proc load_level {level corner netlist spef} {
  set ::libraries [read_timing_libraries $corner $::env(LIBERTY_COPIES)]
  if {$level eq "fmc_top"} {
    if {[catch {read_liberty $::env(SLICE_LIBERTY)} message]} { fail "slice Liberty not read: $message" }
    lappend ::libraries $::env(SLICE_LIBERTY)
  }
  if {[catch {read_verilog $netlist} message]} { fail "netlist not read: $message" }
  if {[catch {link_design $level} message]} { fail "netlist not linked: $message" }
  if {[catch {read_spef $spef} message]} { fail "SPEF not read: $message" }
}

# The analysis settings of a sign-off timing session.
proc set_signoff_analysis {} {
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc slack_figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  return [format %.4f $value]
}

# One line 'port NAME DIRECTION SETUP HOLD' for every bit port, in ps
# (none where no path is timed), then 'worst max' and 'worst min'.
# Returns a short summary.
proc write_port_slacks {stream} {
  set timed 0
  set ports [lsort [lmap port [get_ports *] { if {[$port is_bus]} continue; get_name $port }]]
  foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} continue
    set setup [slack_figure [get_property $port slack_max]]
    set hold  [slack_figure [get_property $port slack_min]]
    if {$setup ne "none" || $hold ne "none"} { incr timed }
    puts $stream [join [list port $name $direction $setup $hold] \t]
  }
  set setup [slack_figure [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold  [slack_figure [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $stream [join [list worst max $setup] \t]
  puts $stream [join [list worst min $hold] \t]
  return "$timed of [llength $ports] ports timed, setup WNS $setup hold WNS $hold"
}
