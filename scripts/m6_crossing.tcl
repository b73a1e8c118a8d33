# ==========================================================================
# m6_crossing.tcl : global route and the M6 bundle over the inner SRAMs
# ==========================================================================
# Environment: DATABASE, OUT (folder). Writes route.guide, macros.txt and
# m6_crossing.txt into OUT. Run by the router.

read_db $::env(DATABASE)
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose
write_guides $::env(OUT)/route.guide

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# --------------------------------------------------------------------------
# Inner SRAMs
# --------------------------------------------------------------------------
# The two banks nearest the central column: one west of it, one east.
set macros [open $::env(OUT)/macros.txt w]
puts $macros "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  puts $macros "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
  if {[$box xMax] <= $middle && ($west eq "" || [$box xMax] > [[$west getBBox] xMax])} { set west $inst }
  if {[$box xMin] >= $middle && ($east eq "" || [$box xMin] < [[$east getBBox] xMin])} { set east $inst }
}
close $macros

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
# A net crosses a bank on M6 where its M6 guides cover the bank's vertical
# centre line inside the bank's height.
proc m6_crossings {guides inst} {
  set box [$inst getBBox]
  set line [expr {([$box xMin] + [$box xMax]) / 2}]
  set crossing 0
  set net ""
  set found 0
  foreach text [split $guides \n] {
    if {$text eq "(" } { set found 0; continue }
    if {$text eq ")" } { incr crossing $found; continue }
    if {[llength $text] == 1} { set net $text; continue }
    lassign $text x0 y0 x1 y1 layer
    if {$layer eq "M6" && $x0 < $line && $x1 > $line && $y1 > [$box yMin] && $y0 < [$box yMax]} {
      set found 1
    }
  }
  return $crossing
}

# M6 tracks over a bank, less those that the supply straps cover
proc m6_tracks {inst} {
  set box [$inst getBBox]
  set layer [[ord::get_db_tech] findLayer M6]
  set pitch [$layer getPitch]
  set total [expr {([$box yMax] - [$box yMin]) / $pitch}]
  set covered 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer || [$wire isVia]} continue
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr covered [expr {int(ceil(double([$wire yMax] - [$wire yMin] + [$layer getSpacing]) / $pitch))}]
        }
      }
    }
  }
  list $total [expr {$total - $covered}]
}

set channel [open $::env(OUT)/route.guide]
set guides [read $channel]
close $channel
set report [open $::env(OUT)/m6_crossing.txt w]
foreach inst [list $west $east] {
  set nets [m6_crossings $guides $inst]
  lassign [m6_tracks $inst] tracks free
  set line [format "%-50s %4d nets on M6 over %4d free of %4d tracks: %.1f%%" \
    [$inst getName] $nets $free $tracks [expr {100.0 * $nets / $free}]]
  puts $line
  puts $report $line
}
close $report
