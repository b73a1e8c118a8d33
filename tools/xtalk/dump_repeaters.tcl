# ==========================================================================
# dump_repeaters.tcl : repeater sites, served nets and their roots
# ==========================================================================

set database $::env(DATABASE)
set output   $::env(OUTPUT)
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc net_name {net} { expr {$net eq "NULL" ? "-" : [$net getName]} }

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# --------------------------------------------------------------------------
# Blocks and ports
# --------------------------------------------------------------------------
set stream [open $output w]
set die [$block getDieArea]
puts $stream [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $stream [join [list block [$inst getName] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $stream [join [list port [$bterm getName] [$bterm getIoType] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
}

# --------------------------------------------------------------------------
# Driver and root of every signal net
# --------------------------------------------------------------------------
# The root is the first driver upstream that is no buffer or inverter, so
# every net of a buffered tree carries the name of the original net.
set driver [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { dict set driver [$net getName] [list port [$bterm getName] ""] }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    dict set driver [$net getName] [list pin [$inst getName]/[[$iterm getMTerm] getName] $inst]
  }
}

set root [dict create]
proc root_of {name} {
  global driver root block
  if {[dict exists $root $name]} { return [dict get $root $name] }
  set trail {}
  set current $name
  while {1} {
    if {[dict exists $root $current]} { set found [dict get $root $current]; break }
    if {![dict exists $driver $current]} { set found [list none $current]; break }
    lassign [dict get $driver $current] kind terminal inst
    if {$kind eq "pin" && [is_repeater $inst]} {
      lappend trail $current
      set upstream [net_name [[$inst findITerm A] getNet]]
      if {$upstream eq "-" || $upstream in $trail} { set found [list $kind $terminal $current]; break }
      set current $upstream
      continue
    }
    set found [list $kind $terminal $current]
    break
  }
  foreach net [concat $trail [list $name]] { dict set root $net $found }
  return $found
}

# --------------------------------------------------------------------------
# Terminal loads of every root
# --------------------------------------------------------------------------
set loads [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  set key [lindex [root_of [$net getName]] 1]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { dict lappend loads $key port:[$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} continue
    dict lappend loads $key [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]
  }
}

# --------------------------------------------------------------------------
# Repeaters of interest
# --------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match load_slew* $name] && ![string match hold* $name]} continue
  set box [$inst getBBox]
  set input  [$inst findITerm A]
  set in_net  [net_name [$input getNet]]
  set out_net [net_name [[$inst findITerm Y] getNet]]
  lassign [root_of $in_net] kind terminal root_net
  set sinks [expr {[dict exists $loads $terminal] ? [dict get $loads $terminal] : {}}]
  set out_length 0
  if {$out_net ne "-" && [[$block findNet $out_net] getWire] ne "NULL"} {
    set out_length [[[$block findNet $out_net] getWire] getLength]
  }
  set in_length 0
  if {$in_net ne "-" && [[$block findNet $in_net] getWire] ne "NULL"} {
    set in_length [[[$block findNet $in_net] getWire] getLength]
  }
  puts $stream [join [list cell $name [[$inst getMaster] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    $in_net $out_net [um $in_length] [um $out_length] $kind $terminal $root_net \
    [llength $sinks] [join [lrange [lsort -unique $sinks] 0 40] " "]] \t]
}
close $stream
puts "DONE dump_repeaters $database"
