# ==========================================================================
# report_place.tcl : placed top timing, cell mix and DEF
# ==========================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Cell count and threshold mix
# --------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
puts [format "Standard cells   %8d  (%.1f um2, taps left out)" $cells $area]
dict for {flavour count} $counts {
  puts [format "  %-3s            %8d  %5.1f %%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}

# --------------------------------------------------------------------------
# Interface path groups
# --------------------------------------------------------------------------
proc macro_pins {master direction} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
      if {($direction eq "input") != [$iterm isInputSignal]} continue
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

group_path -name to_slices   -to      [macro_pins fmc_slice input]
group_path -name from_slices -through [macro_pins fmc_slice output]
group_path -name to_queue    -to      [macro_pins fakeram_256x128 input]
group_path -name from_queue  -through [macro_pins fakeram_256x128 output]
group_path -name inputs      -from    [all_inputs]
group_path -name outputs     -to      [all_outputs]

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "Worst setup path of each group at the slow corner"
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1
puts "Ten worst endpoints at the slow corner"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end

if {[info exists ::env(REPORT_DEF)]} {
  write_def $::env(REPORT_DEF)
}
