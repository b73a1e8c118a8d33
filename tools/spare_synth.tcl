# ==========================================================================
# spare_synth.tcl : gatesyn synthesis on the spare cell types
# ==========================================================================

foreach word $argv {
  set at [string first = $word]
  set option([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
foreach name {top files sdc out cells} {
  if {![info exists option($name)]} { error "spare_synth.tcl: missing $name=" }
}
foreach {name default} {threads 4 reset rst_n blocks {} block_libs {} dont_touch {}} {
  if {![info exists option($name)]} { set option($name) $default }
}
set_thread_count $option(threads)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Every flavour is read, so that the cells that the RTL instantiates are
# found, and all kit cells but the spare types are barred.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty $kit/fakeram_256x128.lib
foreach view $option(block_libs) {
  read_liberty $view
}
set_dont_use *_ASAP7_75t_*
unset_dont_use $option(cells)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
# As the flow's own synthesis, so that registers pair by name with the
# routed netlist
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

# Logic is not merged across these nets, so that the patch reads them as
# the routed netlist computes them and stays small
if {[llength $option(dont_touch)]} {
  set_dont_touch [get_nets $option(dont_touch)]
}

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------
file mkdir $option(out)
synthesize -effort medium -stages $option(out)/stages
report_results > $option(out)/results.txt
report_cell_usage > $option(out)/cells.txt
write_netlist $option(out)/$option(top).v
