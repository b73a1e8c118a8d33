# ==========================================================================
# macros.tcl : SRAM row along the north edge, in way pairs
# ==========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# --------------------------------------------------------------------------
# Banks by way
# --------------------------------------------------------------------------
# Each way has one key bank and one record bank; the way number and the
# bank kind are read from the instance path.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {[regexp $::env(FLOORPLAN_KEY_BANK) $name -> way]} {
    dict set banks $way key $inst
  } elseif {[regexp $::env(FLOORPLAN_RECORD_BANK) $name -> way]} {
    dict set banks $way record $inst
  } else {
    utl::error FLW 901 "SRAM $name matches neither $::env(FLOORPLAN_KEY_BANK) nor $::env(FLOORPLAN_RECORD_BANK)"
  }
}
set ways [lsort -integer [dict keys $banks]]
if {$ways ne {0 1 2 3}} {
  utl::error FLW 902 "expected the banks of ways 0 to 3, found ways {$ways}"
}

# --------------------------------------------------------------------------
# Columns
# --------------------------------------------------------------------------
# West to east: way 0 and way 1 pairs, the central column, way 2 and way 3
# pairs. In a pair the key bank is mirrored so that its pins face the way
# channel, and the record bank faces it from the east.
set master [[dict get $banks 0 key] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(FLOORPLAN_WAY_CHANNEL)
set centre [expr {$core_right - $core_left - 8 * $sram_width - 4 * $channel}]
if {$centre < $channel} {
  utl::error FLW 903 "central column of $centre um is narrower than a way channel"
}

# Tops of the banks on the last row line below the core's north edge
set bottom [expr {$core_top - $sram_height}]
set bottom [expr {floor($bottom / $row_height) * $row_height}]

set x $core_left
foreach way $ways {
  if {$way == 2} {
    set x [expr {$x + $centre}]
  }
  place_macro -macro_name [[dict get $banks $way key] getName] -location [list $x $bottom] -orientation MY
  set x [expr {$x + $sram_width + $channel}]
  place_macro -macro_name [[dict get $banks $way record] getName] -location [list $x $bottom] -orientation R0
  set x [expr {$x + $sram_width}]
}

# Fixed, so that the macro placer that follows leaves them where they are
foreach way $ways {
  foreach kind {key record} {
    [dict get $banks $way $kind] setPlacementStatus FIRM
  }
}
