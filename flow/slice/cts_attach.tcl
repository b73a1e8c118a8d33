# ==========================================================================
# cts_attach.tcl : SRAM clocks on the register tree, then repair
# ==========================================================================
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The timer's pin for a database pin; names differ in their escapes
proc timer_pin {iterm} {
  set wanted [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[string map {\\ {}} [get_full_name $pin]] eq $wanted} { return $pin }
  }
  error "no timer pin for $wanted"
}

# --------------------------------------------------------------------------
# Leaf nets of the register tree
# --------------------------------------------------------------------------
# From the clock net through tree buffers only, so that gated branches are
# left out; a leaf is a net that reaches register clock pins.
proc register_leaves {root} {
  set leaves {}
  set todo [list $root]
  while {$todo ne ""} {
    set todo [lassign $todo net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} { lappend todo $next }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# --------------------------------------------------------------------------
# SRAM clock gates
# --------------------------------------------------------------------------
# Each SRAM keeps a tree buffer of its own beside its clock pin, now behind
# its clock gate, since the gate alone drove the pin with a 0.45 ns edge.
# The gate sits beside the buffer and is fed SLICE_SRAM_CLOCK_LIFT levels
# above the net that drives the nearest register leaf, so that the gate's
# delay takes the place of those levels and the SRAM stays clocked at the
# registers' level. Hung straight on a leaf, the SRAM pins stretched four
# leaves over the banks' height, which broke the clock slew limit at 68
# registers and put the SRAMs 30 ps behind them.
set count 0
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry gate_pin root_name sram_pin
  set root [$block findNet $root_name]
  set leaves [register_leaves $root]
  if {$leaves eq ""} {
    utl::error FLW 953 "no register leaf under $root_name"
  }
  lassign [centre [$sram_pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [[$iterm getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$iterm getInst]
        set best_distance $distance
      }
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $::env(SLICE_SRAM_CLOCK_LIFT)} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  incr count
  set gate [$gate_pin getInst]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  $gate_pin connect $feed
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell $::env(SLICE_CLOCK_BUFFER) -load_pins [list [timer_pin $sram_pin]] -location $location \
    -buffer_name clkbuf_sram_$count -net_name clknet_sram_$count
  utl::info FLW 954 "[[$sram_pin getInst] getName] clocked through [$gate getName], fed from [$feed getName] above the leaf buffer [$best getName]"
}

# --------------------------------------------------------------------------
# Gated clocks without a tree
# --------------------------------------------------------------------------
# The tree builder may leave a gate with ten registers or fewer driving
# them directly. Each such net gets one tree buffer.
set count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
  }
  if {$direct == 0} continue
  incr count
  insert_buffer -buffer_cell $::env(SLICE_CLOCK_BUFFER) -net [$net getName] \
    -buffer_name clkbuf_gate_$count -net_name clknet_gate_$count
}
utl::info FLW 955 "$count gated clock nets buffered"

source [file join [file dirname [info script]] scan_reorder.tcl]

# --------------------------------------------------------------------------
# Constraints with the built tree
# --------------------------------------------------------------------------
# The port budgets count from the mean register clock arrival, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------
repair_timing_helper {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
