# ==========================================================================
# macro_place.tcl : slices and export queue SRAMs
# ==========================================================================
source [file join $::env(TOP_FLOW_DIR) geometry.tcl]

set top [top_geometry]
dict with top {}
set block [ord::get_db_block]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------
# u_slice0 and u_slice1 form the north row as drawn, u_slice2 and u_slice3
# the south row flipped about x, so every pin edge faces the spine.
set slices [instances_of $block fmc_slice]
if {[llength $slices] != 4} {
  error "macro_place: expected four fmc_slice instances, found [llength $slices]"
}
set slots [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach name $slices slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# --------------------------------------------------------------------------
# Export queue SRAMs
# --------------------------------------------------------------------------
# A facing pair above the east end of the spine: the west one mirrored with
# its pins to the east, the east one as drawn with its pins to the west, and
# the queue logic in the channel between them.
set srams [instances_of $block fakeram_256x128]
if {[llength $srams] != 2} {
  error "macro_place: expected two queue SRAMs in the top, found [llength $srams]"
}
place_macro -macro_name [lindex $srams 0] -location [list $sram_west_x $sram_y] -orientation MY -exact
place_macro -macro_name [lindex $srams 1] -location [list $sram_east_x $sram_y] -orientation R0 -exact

foreach name [concat $slices $srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Pin tracks
# --------------------------------------------------------------------------
# Every signal pin of a placed macro must sit on a routing track of its
# layer, mirrored copies included.
set tech_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set misses 0
foreach name [concat $slices $srams] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set grid [$block findTrackGrid $layer]
        set transform [$inst getTransform]
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$layer getDirection] eq "VERTICAL"} {
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set tracks [lsort -integer -unique [$grid getGridX]]
        } else {
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set tracks [lsort -integer -unique [$grid getGridY]]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
          incr misses
          if {$misses <= 5} {
            puts "macro_place: $name/[[$iterm getMTerm] getName] off the [$layer getName] tracks"
          }
        }
      }
    }
  }
}
if {$misses > 0} {
  error "macro_place: $misses macro pin shapes lie off their routing tracks"
}
puts "macro_place: every macro pin lies on a track"
