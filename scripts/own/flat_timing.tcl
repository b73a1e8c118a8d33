# ==========================================================================
# flat_timing.tcl : one mode and corner of the flat or slice timing
# ==========================================================================

proc fail {message} {
  puts "FAIL flat-timing: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} { fail "$name $path is missing" }
  return $path
}

set context [need CONTEXT]
set mode    [need MODE]
set corner  [need CORNER]
set clocks  [need CLOCKS]
set slice_netlist [need_file SLICE_NETLIST]
set slice_spef    [need_file SLICE_SPEF]
if {$context eq "flat"} {
  set top_netlist [need_file TOP_NETLIST]
  set top_spef    [need_file TOP_SPEF]
  set sdc         [need_file TOP_SDC]
  set instances   [need INSTANCES]
} else {
  set sdc         [need_file SLICE_SDC]
}
set result [open [need RESULT] w]

# --------------------------------------------------------------------------
# Libraries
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

# The SRAM has a typical view only; the SDC derates it.
read_liberty $libraries/fakeram_256x128.lib

# --------------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------------
read_verilog $slice_netlist
if {$context eq "flat"} {
  read_verilog $top_netlist
  link_design fmc_top
  read_spef $top_spef
  foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} { fail "instance $instance is not in the top netlist" }
    read_spef -path $instance $slice_spef
  }
} else {
  link_design fmc_slice
  read_spef $slice_spef
}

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

# Drivers without loads (spare SRAM outputs) and tie cells, which hold a
# constant, are left out. The search stops at 20 loaded nets.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] \n]
if {![regexp {Found\s+(\d+)\s+unannotated} [lindex $lines 0] -> listed]} {
  fail "parasitic annotation report not understood"
}
set unannotated {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { fail "unannotated driver $name not found" }
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} { lappend unannotated $name }
    continue
  }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[has_load $pin]} { lappend unannotated $name }
  if {[llength $unannotated] >= 20} break
}
puts $result "annotation\t$mode\t$corner\t$context\t$listed\t[llength $unannotated]"
if {[llength $unannotated]} {
  fail "loaded nets without parasitics, as [lrange $unannotated 0 3]"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The port budgets count from the mean arrival of the built tree.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
source $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Whole design
# --------------------------------------------------------------------------
proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} { fail "no figure in '$command': $text" }
  if {![string is double -strict $value] || abs($value) > 1e9} { fail "'$command' gave $value" }
  return $value
}

set setup_wns [figure {report_worst_slack -max -digits 2} {worst slack max (\S+)}]
set setup_tns [figure {report_tns -max -digits 2} {tns max (\S+)}]
set hold_wns  [figure {report_worst_slack -min -digits 2} {worst slack min (\S+)}]
set hold_tns  [figure {report_tns -min -digits 2} {tns min (\S+)}]
puts $result "summary\t$mode\t$corner\t$context\t$setup_wns\t$setup_tns\t$hold_wns\t$hold_tns"
puts "$context $mode $corner: setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns"

# --------------------------------------------------------------------------
# Slack through each slice port
# --------------------------------------------------------------------------
proc slack {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e9} continue
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  if {$worst eq ""} { return "none" }
  format %.2f $worst
}

# Leaf pins that the port hands the signal to: inside the instance for an
# input, outside it (the top's cells and ports) for an output.
proc port_loads {instance port direction} {
  set hierarchical [get_pins $instance/$port]
  set loads {}
  set drivers {}
  set iterator [$hierarchical connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_hierarchical]} continue
    set name [get_full_name $pin]
    set inside [string match "$instance/*" $name]
    set pin_direction [get_property $pin direction]
    set port_pin [expr {[string first / $name] < 0}]
    if {$port_pin} {
      set load [expr {$pin_direction eq "output"}]
    } else {
      set load [expr {$pin_direction eq "input"}]
    }
    if {$load && $inside == ($direction eq "input")} { lappend loads $pin }
    if {!$load && $inside != ($direction eq "input")} { lappend drivers $pin }
  }
  $iterator finish
  list $loads $drivers
}

if {$context eq "flat"} {
  set prefix [lindex $instances 0]/
  set slice_ports [lmap pin [get_pins $prefix*] {
    list [string range [get_full_name $pin] [string length $prefix] end] [get_property $pin direction]
  }]
} else {
  set slice_ports [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]
}
if {[llength $slice_ports] == 0} { fail "no slice ports found" }

foreach entry $slice_ports {
  lassign $entry port direction
  if {$port eq "clk"} continue
  if {$context eq "flat"} {
    foreach instance $instances {
      lassign [port_loads $instance $port $direction] loads drivers
      puts $result "port\t$mode\t$corner\t$instance\t$port\t$direction\t[slack $loads slack_max]\t[slack $loads slack_min]"
    }
  } else {
    set object [get_ports $port]
    if {$direction eq "input"} {
      set object [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
    }
    puts $result "port\t$mode\t$corner\tslice\t$port\t$direction\t[slack $object slack_max]\t[slack $object slack_min]"
  }
}

# --------------------------------------------------------------------------
# Earliest outside arrival against each instance's reference
# --------------------------------------------------------------------------
# The minimum budgets count from the early clock of the slice register that
# the sign-off helper takes as reference: the one whose arrival lies
# nearest the mean of the slice's registers. The same register is taken in
# each instance. An input's earliest arrival at its first leaf inside the
# instance, and an output's earliest change at its driver with the hold
# slack that the top leaves behind it, are written against that clock.
proc early_arrival {pins} {
  set earliest ""
  foreach pin $pins {
    foreach property {arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $property]
      if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e9} continue
      if {$earliest eq "" || $value < $earliest} { set earliest $value }
    }
  }
  if {$earliest eq ""} { return "none" }
  format %.2f $earliest
}

proc reference_register {instance} {
  set arrivals {}
  foreach pin [get_pins -quiet $instance/*/CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {abs($early) > 1e9 || abs($late) > 1e9} continue
    lappend arrivals [list $pin [expr {($early + $late) / 2.0}] $early]
  }
  if {![llength $arrivals]} { fail "no register clock arrival in $instance" }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set best ""
  foreach entry $arrivals {
    set gap [expr {abs([lindex $entry 1] - $mean)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap {*}$entry] }
  }
  list [get_full_name [lindex $best 1]] [format %.2f [lindex $best 3]]
}

if {$clocks eq "propagated" && $context eq "flat"} {
  foreach instance $instances {
    lassign [reference_register $instance] reference_pin reference
    puts $result "reference\t$mode\t$corner\t$instance\t$reference_pin\t$reference"
    foreach entry $slice_ports {
      lassign $entry port direction
      if {$port eq "clk"} continue
      lassign [port_loads $instance $port $direction] loads drivers
      if {$direction eq "input"} {
        set arrival [early_arrival $loads]
        set held none
      } else {
        set arrival [early_arrival $drivers]
        set held [slack $loads slack_min]
      }
      puts $result "early\t$mode\t$corner\t$instance\t$port\t$direction\t$arrival\t$reference\t$held"
    }
  }
}

# --------------------------------------------------------------------------
# Clock arrival at the port registers
# --------------------------------------------------------------------------
# Late rising arrival at each register clock pin, in ps from the clock
# source. It means nothing with ideal clocks, so it is left out then.
proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock ne ""} { lappend found [get_full_name $clock] }
  }
  lsort -unique $found
}

proc arrivals {tag pins} {
  global result mode corner
  foreach name $pins {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} { fail "no clock arrival at $name" }
    puts $result "clock\t$mode\t$corner\t$tag\t$name\t[format %.2f $value]"
  }
}

proc endpoints_of {pins} {
  if {$pins eq ""} { return {} }
  clock_pins [get_fanout -from $pins -endpoints_only -flat]
}

proc startpoints_of {pins} {
  if {$pins eq ""} { return {} }
  clock_pins [get_fanin -to $pins -startpoints_only -flat]
}

if {$clocks eq "propagated" && $context eq "flat"} {
  foreach instance $instances {
    set inner {}
    set outer {}
    foreach entry $slice_ports {
      lassign $entry port direction
      if {$port eq "clk" || [string match scan_* $port]} continue
      lassign [port_loads $instance $port $direction] loads drivers
      if {$direction eq "input"} {
        lappend inner {*}[endpoints_of $loads]
        lappend outer {*}[startpoints_of $drivers]
      } else {
        lappend inner {*}[startpoints_of $drivers]
        lappend outer {*}[endpoints_of $loads]
      }
    }
    arrivals $instance [lsort -unique $inner]
    arrivals top_$instance [lsort -unique [lsearch -all -inline -not $outer "u_slice*"]]
  }
  set own {}
  lappend own {*}[endpoints_of [get_ports {desc_valid desc_data* tick exp_ready}]]
  lappend own {*}[startpoints_of [get_ports {desc_ready exp_valid exp_data*}]]
  arrivals top_ports [lsort -unique $own]
}

# --------------------------------------------------------------------------
# Outside delay of each port group, by part
# --------------------------------------------------------------------------
# For the worst setup path through each group and instance: the launch or
# capture clock against the instance's mean register arrival, the top
# register's clock to output or setup, the cells and the wire outside the
# slice. Written for the functional mode at SS only.
proc mean_register_arrival {instance} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet $instance/*/CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} continue
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} { fail "no register clock arrival in $instance" }
  expr {$total / $count}
}

proc split_path {instance port direction} {
  global result mode corner
  set through [dict get $::port_pins $instance/$port]
  set report [need RESULT].path
  report_checks -through $through -path_delay max -format full -fields {input_pin} -digits 2 -group_path_count 1 > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  file delete $report
  set clock_latency ""
  set capture_latency ""
  set setup ""
  set points {}
  set section launch
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
      if {$section eq "launch"} { set clock_latency $delay } else { set capture_latency $delay }
      continue
    }
    if {[regexp {data arrival time} $line]} { set section capture; continue }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> delay time]} { set setup [expr {-$delay}]; continue }
    if {$section eq "launch" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      lappend points [list $pin $delay $cell]
    }
  }
  if {$clock_latency eq "" || $capture_latency eq "" || $setup eq "" || [llength $points] < 3} {
    fail "path through $instance/$port not understood"
  }
  set mean [mean_register_arrival $instance]
  set register [lindex $points 1 1]
  set cells 0.0
  set wire 0.0
  set repeaters 0
  if {$direction eq "input"} {
    foreach point [lrange $points 2 end] {
      lassign $point pin delay cell
      set pin_direction [get_property [get_pins $pin] direction]
      if {$pin_direction eq "input"} { set wire [expr {$wire + $delay}] } else { set cells [expr {$cells + $delay}]; incr repeaters }
      if {[string match "$instance/*" $pin]} break
    }
    set offset [expr {$clock_latency - $mean}]
  } else {
    set outside 0
    foreach point [lrange $points 1 end] {
      lassign $point pin delay cell
      if {!$outside} {
        if {![string match "$instance/*" $pin]} { set outside 1 } else continue
      }
      set pin_direction [get_property [get_pins $pin] direction]
      if {$pin_direction eq "input"} { set wire [expr {$wire + $delay}] } else { set cells [expr {$cells + $delay}]; incr repeaters }
    }
    set register $setup
    set offset [expr {$mean - $capture_latency}]
  }
  set total [expr {$offset + $register + $cells + $wire}]
  puts $result [format "split\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%d\t%.2f\t%.2f\t%.2f" \
    $mode $corner $instance $port $direction $mean $offset $register $repeaters $cells $wire $total]
}

if {$clocks eq "propagated" && $context eq "flat" && $mode eq "func" && $corner eq "SS"} {
  set representatives {upd_key[67] upd_credit evt_valid evt_data[84] evt_credit now[19] cfg_active_timeout[10] stat_hit rst_n}
  set ::port_pins [dict create]
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      dict set ::port_pins [get_full_name $pin] $pin
    }
  }
  foreach instance $instances {
    foreach port $representatives {
      if {![dict exists $::port_pins $instance/$port]} { fail "no pin $instance/$port" }
      set pin [dict get $::port_pins $instance/$port]
      split_path $instance $port [get_property $pin direction]
    }
  }
}

close $result
puts "PASS flat-timing: $context $mode $corner written"
