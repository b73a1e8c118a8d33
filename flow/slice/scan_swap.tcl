# ==========================================================================
# scan_swap.tcl : flip-flops swapped for their scan twins
# ==========================================================================

# DFFHQNxN and SDFHxN share CLK, D and QN. The database swaps masters only
# between cells with the same pins, so each flop is destroyed and made again
# under its own name, with its connections and SE on scan_en. SI stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  utl::error FLW 931 "no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master [[$inst getMaster] getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 932 "no scan twin for $master"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
}

# No other flip-flop may be left
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DH* $name] || [string match DL* $name]} {
    utl::error FLW 933 "[$inst getName] ($name) has no scan twin"
  }
}
utl::info FLW 934 "[llength $flops] flip-flops swapped for scan flip-flops"
