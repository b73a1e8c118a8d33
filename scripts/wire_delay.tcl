# ==========================================================================
# wire_delay.tcl : repeated-wire delay at SS for the port budgets
# ==========================================================================
# Run with sta from the repository root. A register drives a chain of
# BUFx6f repeaters over M4 segments of each length into a capturing
# register; the wire of each segment is a pi model with its Elmore delay.

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $kit/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib

set stages 5
set netlist [file join [pwd] build wire_delay.v]
file mkdir [file dirname $netlist]
set out [open $netlist w]
puts $out "module repeated (input clk, input d, output q);"
puts $out "  wire n0;"
puts $out "  DFFHQNx2_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(n0));"
for {set i 1} {$i <= $stages} {incr i} {
  puts $out "  wire n$i;"
  puts $out "  BUFx6f_ASAP7_75t_R repeater$i (.A(n[expr {$i - 1}]), .Y(n$i));"
}
puts $out "  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n$stages), .QN(q));"
puts $out "endmodule"
close $out

read_verilog $netlist
link_design repeated
create_clock -name clk -period 889 [get_ports clk]

# M4, from the platform's layer values (kohm and fF per um)
set resistance 0.0203083
set capacitance 0.189434
set pin_load 1.0

foreach length {50 100 150} {
  for {set i 1} {$i <= $stages} {incr i} {
    set driver [get_pins repeater$i/Y]
    set total [expr {$capacitance * $length}]
    sta::set_pi_model $driver [expr {$total / 2}] [expr {$resistance * $length}] [expr {$total / 2}]
    foreach load [get_pins -of_objects [get_nets n$i] -filter "direction == input"] {
      sta::set_elmore $driver $load [expr {$resistance * $length * ($total / 2 + $pin_load)}]
    }
  }
  set path [lindex [find_timing_paths -to [get_pins capture/D] -path_delay max] 0]
  set arrivals {}
  foreach point [get_property $path points] {
    lappend arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set launch [dict get $arrivals launch/QN]
  set first [dict get $arrivals repeater2/Y]
  set last [dict get $arrivals repeater$stages/Y]
  set per_stage [expr {($last - $first) / ($stages - 2)}]
  with_output_to_variable report { report_checks -to [get_pins capture/D] -digits 2 }
  regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $report -> setup
  puts [format "%s segment %3d um: clock to output %.1f ps, %.1f ps per stage, %.1f ps per 100 um, setup %.1f ps" \
    $corner $length $launch $per_stage [expr {100.0 * $per_stage / $length}] [expr {abs($setup)}]]
}
