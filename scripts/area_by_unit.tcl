# ==========================================================================
# area_by_unit.tcl : synthesized cell area by unit and by scan swap
# ==========================================================================
# Environment: NETLIST, TOP. Prints the area of each unit of the flat
# netlist (first level of its instance names) and what the scan swap adds.

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $kit/fakeram_256x128.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set total 0.0
set scan 0.0
foreach cell [get_cells *] {
  set master [get_property $cell liberty_cell]
  if {[get_property $master is_memory] || [get_name $master] eq "fakeram_256x128"} continue
  set name [get_name $cell]
  regsub {\\} $name {} name
  if {![regexp {^(g_[a-z]+\[[0-9]+\]|u_[a-z_]+)} $name -> unit]} { set unit ports }
  set area [get_property $master area]
  if {![info exists by_unit($unit)]} { set by_unit($unit) 0.0 }
  set by_unit($unit) [expr {$by_unit($unit) + $area}]
  set total [expr {$total + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [get_name $master] -> drive flavour]} {
    set twin [get_lib_cells */SDFHx${drive}_ASAP7_75t_$flavour]
    set scan [expr {$scan + [get_property $twin area] - $area}]
  }
}
foreach unit [lsort [array names by_unit]] {
  puts [format "%-16s %9.1f" $unit $by_unit($unit)]
}
puts [format "%-16s %9.1f" cells $total]
puts [format "%-16s %9.1f" scan_swap $scan]
