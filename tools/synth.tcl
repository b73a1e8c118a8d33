# ==========================================================================
# synth.tcl : gatesyn synthesis script for both levels
# ==========================================================================

foreach word $argv {
  set at [string first = $word]
  set option([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
foreach name {top files sdc out} {
  if {![info exists option($name)]} { error "synth.tcl: missing $name=" }
}
foreach {name default} {threads 6 effort medium corner SS vts {R L SL} reset rst_n blocks {} block_libs {}} {
  if {![info exists option($name)]} { set option($name) $default }
}
set_thread_count $option(threads)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Slow corner of every threshold flavour, then the SRAM, then hardened blocks.
# Macro views come last because the first library sets the units.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $option(vts) {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${family}_${vt}VT_$option(corner)_nldm_*.lib*]
  }
}
read_liberty $kit/fakeram_256x128.lib
foreach view $option(block_libs) {
  read_liberty $view
}

# The layout's list of unused cells: flip-flops without a scan twin, the
# scan flops themselves (swapped in by the layout flow), clock gates and the
# platform's congested cells
set stream [open flow/dont_use.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set_dont_use [lindex $line 0]
}
close $stream

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
# Registers keep their names and count, so that sign-off's RTL check can
# pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $option(reset)

set boxes {}
foreach block $option(blocks) {
  lappend boxes -blackbox $block
}
read_rtl -top $option(top) {*}$boxes {*}$option(files)
read_sdc -read_dir /opt/signoff $option(sdc)

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------
file mkdir $option(out)
synthesize -effort $option(effort) -stages $option(out)/stages

report_results > $option(out)/results.txt
report_cell_usage > $option(out)/cells.txt
report_estimate > $option(out)/estimate.txt
report_checks -path_count 20 > $option(out)/paths.txt
write_netlist $option(out)/$option(top).v

# --------------------------------------------------------------------------
# Cells by threshold flavour
# --------------------------------------------------------------------------
set count(total) 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} { set flavour macro }
  incr count($flavour) 0
  incr count($flavour)
  incr count(total)
}
set report [open $option(out)/flavours.txt w]
foreach flavour [lsort [array names count]] {
  puts $report [format "%-6s %7d %6.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $count(total)}]]
}
close $report
