# ==========================================================================
# budget_view_test.tcl : top slack through one slice port at SS
# ==========================================================================
source flow/slice/libraries.tcl
read_corner_libraries SS
read_liberty $::env(VIEW)
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc flow/top/flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Worst setup slack of the paths through the port on any instance
set pins [get_pins u_slice*/$::env(PORT)]
if {[llength $pins] != 4} {
  error "expected the port $::env(PORT) on four slices, found [llength $pins]"
}
set worst ""
foreach pin $pins {
  set way [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
  set paths [find_timing_paths $way $pin -path_delay max]
  if {[llength $paths] == 0} {
    error "no setup path through [get_full_name $pin]"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "through %s: setup slack %.2f ps" [get_full_name $pin] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "SLACK %.2f" $worst]
