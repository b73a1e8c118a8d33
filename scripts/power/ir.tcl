# ==========================================================================
# ir.tcl : static drop of a routed level at its window power
# ==========================================================================
source [file join [file dirname [info script]] power.tcl]

foreach name {RC_FILE SUPPLY_VOLTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL ir: $name is not set"
    exit 1
  }
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Sheet and via resistance
# --------------------------------------------------------------------------
# The database holds no resistance. The platform's RC file gives kOhm per
# um at each layer's default width, so a sheet resistance is that figure
# times the width. M8 and M9 are not in the file and take the M7 figure.
set ohms [dict create]
set rc_file [open $::env(RC_FILE)]
while {[gets $rc_file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer per_um]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    dict set ohms $layer [expr {$per_um * 1000.0 * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer per_cut]} {
    dict set ohms $layer [expr {$per_cut * 1000.0}]
  }
}
close $rc_file
foreach layer {M8 M9} {
  if {![dict exists $ohms $layer]} { dict set ohms $layer [dict get $ohms M7] }
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
  puts [format "RESISTANCE %-3s %.3f" $layer $value]
}

# --------------------------------------------------------------------------
# Supplies and block power
# --------------------------------------------------------------------------
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(SUPPLY_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Hardened blocks have no power of their own in Liberty and take their
# level's result, given in watts.
if {[info exists ::env(BLOCK_POWER)] && $::env(BLOCK_POWER) ne ""} {
  set listed [open $::env(BLOCK_POWER)]
  while {[gets $listed line] >= 0} {
    lassign $line instance watts
    if {$instance eq ""} continue
    if {[$block findInst $instance] eq "NULL"} {
      puts "FAIL ir: no instance $instance for its block power"
      exit 1
    }
    set_pdnsim_inst_power -inst $instance -power $watts
    puts "BLOCK $instance $watts"
  }
  close $listed
}

# Each SRAM draws at least the statement's full-rate figure, since a gated
# macro's Liberty power at the window's rates falls below it.
set floor_added 0.0
if {[info exists ::env(SRAM_FLOOR_W)] && $::env(SRAM_FLOOR_W) ne ""} {
  set floor $::env(SRAM_FLOOR_W)
  set floored 0
  set sram_names [dict create]
  foreach inst [$block getInsts] {
    dict set sram_names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  set report [open $::env(OUT).srams.rpt]
  while {[gets $report line] >= 0} {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} continue
    lassign $line internal switching leakage total instance
    set plain [string map {\\ {}} $instance]
    if {![dict exists $sram_names $plain]} {
      puts "FAIL ir: no instance $instance for its SRAM floor"
      exit 1
    }
    set instance [dict get $sram_names $plain]
    incr floored
    if {$total >= $floor} continue
    set_pdnsim_inst_power -inst $instance -power $floor
    set floor_added [expr {$floor_added + $floor - $total}]
    puts [format "FLOOR %s %.6e %.6e" $instance $total $floor]
  }
  close $report
  if {$floored != [llength [get_cells -quiet -filter "ref_name == fakeram_256x128" *]]} {
    puts "FAIL ir: $floored SRAM rows in $::env(OUT).srams.rpt"
    exit 1
  }
}
set added [open $::env(OUT).floor.txt w]
puts $added [format "%.6e" $floor_added]
close $added
puts [format "FLOOR ADDED %.6e" $floor_added]

# --------------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------------
# With a source list, the supply pins become plain straps and the sources
# become the pins, each a square as wide as the strap it lies on. Without
# one, the net is fed over its own pins.
proc feed_at_sources {net_name points} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set net   [$block findNet $net_name]
  set wire  [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net ${net_name}_feed] }
  set pin [odb::dbBPin_create $bterm]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  foreach point $points {
    lassign $point layer_name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set half 0
    foreach strap [$net getSWires] {
      foreach box [$strap getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set half [expr {min([$box getDX], [$box getDY]) / 2}]
        break
      }
      if {$half > 0} break
    }
    if {$half == 0} {
      puts "FAIL ir: feed point $layer_name $x $y is on no strap of $net_name"
      exit 1
    }
    odb::dbBox_create $pin [$tech findLayer $layer_name] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr placed
  }
  $pin setPlacementStatus FIRM
  puts "FEED $net_name $placed points"
}

set sources [dict create]
if {[info exists ::env(SOURCES)] && $::env(SOURCES) ne ""} {
  set listed [open $::env(SOURCES)]
  while {[gets $listed line] >= 0} {
    lassign $line net_name layer_name x y
    if {$net_name eq ""} continue
    dict lappend sources $net_name [list $layer_name $x $y]
  }
  close $listed
}

# --------------------------------------------------------------------------
# Solve each supply
# --------------------------------------------------------------------------
foreach net_name $::env(IR_NETS) {
  if {[dict exists $sources $net_name]} {
    feed_at_sources $net_name [dict get $sources $net_name]
  }
  analyze_power_grid -net $net_name -voltage_file $::env(OUT).$net_name.voltage.csv
}
puts "IR DONE"
