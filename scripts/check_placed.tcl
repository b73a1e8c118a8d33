# ==========================================================================
# check_placed.tcl : constraints, macros and supplies after placement
# ==========================================================================
# Prints one line per finding and "CHECK PLACED PASS" or "CHECK PLACED FAIL".
# Unmatched SDC names are caught by the caller in this script's log.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

read_db $::env(DATABASE)
foreach liberty [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib*] {
  if {[regexp {SRAM|FAKE} $liberty]} { continue }
  read_liberty $liberty
}
foreach liberty [regexp -all -inline {\S+} $::env(EXTRA_LIBERTY)] {
  read_liberty $liberty
}
read_sdc $::env(SDC)

set block [ord::get_db_block]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------
set report [sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }]
set unconstrained 0
foreach line [split $text "\n"] {
  if {[string trim $line] eq "" || [regexp -nocase {unconstrained endpoints} $line]} { continue }
  incr unconstrained
  if {$unconstrained <= 10} { puts "  unconstrained: [string trim $line]" }
}
if {$unconstrained > 0} { fail "unconstrained_endpoints: $unconstrained" }

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set allowed [regexp -all -inline {\S+} $::env(MACRO_ORIENTATIONS)]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro_unplaced: $name [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni $allowed} {
    fail "macro_orientation: $name [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro_outside_core: $name"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macro_overlap: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
puts "macros: [llength $macros]"

# --------------------------------------------------------------------------
# Supply connections
# --------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} { puts "  open supply: [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open_supplies > 0} { fail "unconnected_supply_pins: $open_supplies" }

if {$failures > 0} {
  puts "CHECK PLACED FAIL ($failures)"
  exit 1
}
puts "CHECK PLACED PASS"
