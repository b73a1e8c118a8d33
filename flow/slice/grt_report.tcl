# ==========================================================================
# grt_report.tcl : M6 crossing of the inner SRAMs at global route
# ==========================================================================
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# --------------------------------------------------------------------------
# Inner banks
# --------------------------------------------------------------------------
set west ""
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $middle && ($west eq "" || [$box xMax] > [[$west getBBox] xMax])} { set west $inst }
  if {[$box xMin] >= $middle && ($east eq "" || [$box xMin] < [[$east getBBox] xMin])} { set east $inst }
}

# --------------------------------------------------------------------------
# M6 guides
# --------------------------------------------------------------------------
# A net crosses a bank where one of its M6 guides spans the bank's vertical
# centre line within the bank's height.
set channel [open $::env(GUIDES)]
set m6 [dict create]
set net ""
foreach line [split [read $channel] \n] {
  if {$line in {( )} || $line eq ""} continue
  if {[llength $line] == 1} { set net $line; continue }
  lassign $line x0 y0 x1 y1 layer
  if {$layer eq "M6"} { dict lappend m6 $net [list $x0 $y0 $x1 $y1] }
}
close $channel

set layer [$tech findLayer M6]
set pitch [$layer getPitch]
set summary [open $::env(OUT)/summary.txt w]
foreach inst [list $west $east] {
  set box [$inst getBBox]
  set line [expr {([$box xMin] + [$box xMax]) / 2}]
  set nets 0
  dict for {name guides} $m6 {
    foreach guide $guides {
      lassign $guide x0 y0 x1 y1
      if {$x0 < $line && $x1 > $line && $y1 > [$box yMin] && $y0 < [$box yMax]} {
        incr nets
        break
      }
    }
  }

  # Tracks under the supply straps are not free
  set tracks [expr {([$box yMax] - [$box yMin]) / $pitch}]
  set covered 0
  foreach supply [$block getNets] {
    if {[$supply getSigType] ni {POWER GROUND}} continue
    foreach swire [$supply getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr covered [expr {int(ceil(double([$wire yMax] - [$wire yMin] + [$layer getSpacing]) / $pitch))}]
        }
      }
    }
  }
  set free [expr {$tracks - $covered}]
  puts $summary [format "%-45s %4d nets on M6 over %4d free of %4d tracks: %.1f%%" \
    [$inst getName] $nets $free $tracks [expr {100.0 * $nets / $free}]]
}
close $summary
