# ==========================================================================
# hold_classes.tcl : worst hold path through every hold buffer
# ==========================================================================

proc fail {message} {
  puts "FAIL hold-classes: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { fail "$path is missing" }
  return $path
}

set level  [need LEVEL]
set corner [need CORNER]
set views  [need VIEWS]
if {$level ni {fmc_top fmc_slice}} { fail "LEVEL $level is neither fmc_top nor fmc_slice" }
if {$corner ni {SS TT FF}} { fail "CORNER $corner is not SS, TT or FF" }
if {![info exists ::env(SIGNOFF_CORNER)] || $::env(SIGNOFF_CORNER) ne $corner} {
  fail "SIGNOFF_CORNER must equal CORNER ($corner) for the slice budgets"
}
set netlist [need_file $views/$level/layout/final.v]
set spef    [need_file $views/$level/parasitics/$corner.spef]
set sdc     [need_file [need SDC]]
if {$level eq "fmc_top"} {
  set view [dict get {SS slow TT typical FF fast} $corner]
  set slice_liberty [need_file [need SLICE_LIBS]/fmc_slice_$view.lib]
}
set result_name [need RESULT]
set scratch $result_name.path

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                     OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                     SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty [need_file $libraries/asap7sc7p5t_$name]
  }
}
read_liberty [need_file $libraries/fakeram_256x128.lib]
if {$level eq "fmc_top"} {
  read_liberty $slice_liberty
}

# --------------------------------------------------------------------------
# Netlist and parasitics
# --------------------------------------------------------------------------
read_verilog $netlist
link_design $level
read_spef $spef

# Loaded nets must all be annotated. Spare SRAM outputs and tie cells
# carry no load and are passed over.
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
if {[llength $unannotated]} {
  fail "$level $corner: loaded nets without parasitics in $spef, as [lrange $unannotated 0 3]"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Hold buffers and their chains
# --------------------------------------------------------------------------
set cells [get_cells -quiet *]
set buffers [get_cells -quiet hold*]
if {[llength $cells] == 0} { fail "$netlist has no cells" }
if {[llength $buffers] == 0} { fail "$level: no hold buffers among [llength $cells] cells of $netlist" }

# A buffer whose output drives one hold buffer and nothing else shares
# every path with it, so each chain of such buffers is timed once.
set names [lmap buffer $buffers { get_full_name $buffer }]
set next [dict create]
set fed {}
foreach name $names {
  set output [get_pins -quiet $name/Y]
  if {$output eq "" || [get_pins -quiet $name/A] eq ""} { fail "hold buffer $name has no A or Y pin" }
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || [get_ports -quiet -of_objects $net] ne ""} continue
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] != 2} continue
  foreach pin $pins {
    set other [get_full_name $pin]
    if {$other ne "$name/Y" && [string match hold* $other] && [string match */A $other]} {
      dict set next $name [file dirname $other]
      lappend fed [file dirname $other]
    }
  }
}
set fed [lsort -unique $fed]
set chains {}
foreach name $names {
  if {$name in $fed} continue
  set chain [list $name]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  lappend chains $chain
}
set chained [llength [concat {*}$chains]]
if {$chained != [llength $names]} {
  fail "$level: chains hold $chained of [llength $names] hold buffers"
}
puts "$level $corner: [llength $names] hold buffers in [llength $chains] chains"

# --------------------------------------------------------------------------
# Worst hold path of each chain
# --------------------------------------------------------------------------
proc kind_of {name} {
  if {[string first / $name] < 0} {
    if {[get_ports -quiet $name] ne ""} { return port }
    fail "no port $name"
  }
  set cell [get_cells -quiet [file dirname $name]]
  if {$cell eq ""} { fail "no instance of $name" }
  set reference [get_property $cell ref_name]
  if {[string match fakeram* $reference]} { return sram }
  if {$reference eq "fmc_slice"} { return slice }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $reference]} { return register }
  return cell:$reference
}

proc leaf_of {pin} {
  if {$pin eq "-"} { return - }
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} { fail "no net at clock pin $pin" }
  get_full_name $net
}

set point_pattern {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$}
set value_pattern {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(clock uncertainty|clock reconvergence pessimism|library hold time|output external delay|input external delay)\s*$}

set other_pattern {^(\s*|-+|Endpoint: .*|\s+\(.*\)|Path (Group|Type): .*|\s*Delay\s+Time\s+Description|\s*(-?[\d.]+\s+){1,2}(clock \S+ \((rise|fall) edge\)|clock source latency|data required time))$}

proc time_path {buffer} {
  global scratch point_pattern value_pattern other_pattern
  report_checks -path_delay min -through [get_pins $buffer/A] -format full_clock_expanded \
    -fields {input_pin} -digits 3 > $scratch
  set stream [open $scratch]
  set text [read $stream]
  close $stream
  if {[string match "*No paths found*" $text]} { return {} }

  set start ""
  set section launch
  set launch {}
  set capture {}
  set values [dict create]
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line]} { set section capture; continue }
    if {[regexp $point_pattern $line -> delay time edge pin cell]} {
      lappend $section [list $pin $delay $time $cell]
      continue
    }
    if {[regexp $value_pattern $line -> delay time label]} {
      dict set values "$section $label" $delay
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} continue
    if {[regexp $other_pattern $line]} continue
    fail "path through $buffer/A: line not understood: $line"
  }
  if {$start eq "" || $slack eq "" || [llength $launch] < 2} {
    fail "path through $buffer/A not understood"
  }

  # Launch clock pin and the first data point
  set first ""
  if {[string first / $start] < 0 && [get_ports -quiet $start] ne ""} {
    set index [lsearch -exact -index 0 $launch $start]
    if {$index < 0} { fail "path through $buffer/A: port $start not on the path" }
    set first $index
    # The budget counts from the reference register, whose clock path
    # comes ahead of the port.
    if {$index > 0} {
      set clock_pin [lindex $launch $index-1 0]
      set launch_arrival [lindex $launch $index-1 2]
    } else {
      set clock_pin -
      set launch_arrival 0.0
    }
    if {![dict exists $values "launch input external delay"]} {
      fail "path through $buffer/A: no input delay of $start"
    }
    set to_output [dict get $values "launch input external delay"]
  } else {
    for {set index 0} {$index < [llength $launch] - 1} {incr index} {
      set pin [lindex $launch $index 0]
      set following [lindex $launch $index+1 0]
      if {[file dirname $pin] eq $start && [file dirname $following] eq $start} {
        set first [expr {$index + 1}]
        break
      }
    }
    if {$first eq ""} { fail "path through $buffer/A: no clock pin of $start" }
    set clock_pin [lindex $launch $first-1 0]
    set launch_arrival [lindex $launch $first-1 2]
    set to_output [lindex $launch $first 1]
  }
  set start_pin [lindex $launch $first 0]
  set end_pin [lindex $launch end 0]

  # Hold buffers and other cells on the data path
  set hold_delay 0.0
  set hold_count 0
  set other_count 0
  set seen 0
  for {set index [expr {$first + 1}]} {$index < [llength $launch]} {incr index} {
    lassign [lindex $launch $index] pin delay
    set instance [file dirname $pin]
    if {$instance ne [file dirname [lindex $launch $index-1 0]] || $instance eq "."} continue
    if {[string match hold* $instance]} {
      set hold_delay [expr {$hold_delay + $delay}]
      incr hold_count
      if {$instance eq $buffer} { set seen 1 }
    } else {
      incr other_count
    }
  }
  if {!$seen} { fail "path through $buffer/A does not show $buffer" }

  # Capture clock
  if {![llength $capture]} { fail "path through $buffer/A: no capture clock path" }
  set capture_pin [lindex $capture end 0]
  set capture_arrival [lindex $capture end 2]
  if {[string first / $capture_pin] < 0} { set capture_pin - }
  set uncertainty [expr {[dict exists $values "capture clock uncertainty"] ? [dict get $values "capture clock uncertainty"] : 0.0}]
  set pessimism [expr {[dict exists $values "capture clock reconvergence pessimism"] ? \
                       [dict get $values "capture clock reconvergence pessimism"] : 0.0}]
  if {[dict exists $values "capture library hold time"]} {
    set margin [dict get $values "capture library hold time"]
  } elseif {[dict exists $values "capture output external delay"]} {
    set margin [dict get $values "capture output external delay"]
  } else {
    fail "path through $buffer/A: no hold time or output delay at $end_pin"
  }

  list $start_pin [kind_of $start_pin] $clock_pin [leaf_of $clock_pin] $launch_arrival $to_output \
       $end_pin [kind_of $end_pin] $capture_pin [leaf_of $capture_pin] $capture_arrival \
       $uncertainty $pessimism $margin $slack $hold_delay $hold_count $other_count
}

set result [open $result_name w]
puts $result [join {record level corner buffer cell chain start_pin start_kind launch_clock_pin launch_leaf
                    launch_arrival clock_to_output end_pin end_kind capture_clock_pin capture_leaf
                    capture_arrival uncertainty pessimism margin slack hold_delay hold_buffers other_cells} \t]
set started [clock seconds]
foreach chain $chains {
  set figures [time_path [lindex $chain 0]]
  set head [lindex $chain 0]

  # A chain with no hold path in this mode is written as such and judged
  # by the report
  if {![llength $figures]} {
    foreach name $chain {
      puts $result [join [list untimed $level $corner $name] \t]
    }
    continue
  }
  foreach name $chain {
    set reference [get_property [get_cells $name] ref_name]
    puts $result [join [list buffer $level $corner $name $reference $head {*}$figures] \t]
  }
}
file delete $scratch
puts "$level $corner: [llength $chains] paths in [expr {[clock seconds] - $started}] s"

# --------------------------------------------------------------------------
# SRAM clock pins against their registers
# --------------------------------------------------------------------------
# Read data launches at the early SRAM clock and is captured at the late
# register clock, and the inputs the other way round.
proc register_clocks {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]} continue
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock ne ""} { lappend found [get_full_name $clock] }
  }
  lsort -unique $found
}

proc mean_arrival {names property} {
  if {![llength $names]} { return - }
  set total 0.0
  foreach name $names {
    set value [get_property [get_pins $name] $property]
    if {![string is double -strict $value]} { fail "no clock arrival at $name" }
    set total [expr {$total + $value}]
  }
  format %.3f [expr {$total / [llength $names]}]
}

set macros [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
if {[llength $macros] == 0} { fail "$level has no fakeram_256x128" }
foreach macro $macros {
  set name [get_full_name $macro]
  set clock [get_pins $name/clk]
  set outputs [get_pins -quiet $name/rd_out*]
  set inputs [get_pins -quiet -filter "direction == input" $name/*]
  set inputs [lsearch -all -inline -not [lmap pin $inputs { get_full_name $pin }] $name/clk]
  set readers [register_clocks [get_fanout -from $outputs -endpoints_only -flat]]
  set writers [register_clocks [get_fanin -to [get_pins $inputs] -startpoints_only -flat]]
  puts $result [join [list sram $level $corner $name [format %.3f [get_property $clock arrival_min_rise]] \
    [format %.3f [get_property $clock arrival_max_rise]] [llength $readers] [mean_arrival $readers arrival_max_rise] \
    [llength $writers] [mean_arrival $writers arrival_min_rise]] \t]
}

with_output_to_variable text { report_worst_slack -min -digits 3 }
if {![regexp {worst slack min (-?[\d.]+)} $text -> worst]} { fail "worst hold slack not understood: $text" }
puts "$level $corner: worst hold slack $worst"
puts $result [join [list end $level $corner [llength $names] [llength $chains] $worst] \t]
close $result
puts "PASS hold-classes: $level $corner, [llength $names] hold buffers written"
