# ==========================================================================
# evt_spacing.tcl : double spacing on the eviction output paths
# ==========================================================================
# The evt_ outputs run from the output registers through a few buffers to
# the south edge, mostly on M5, and their neighbours move their edges by
# more than the port window. Each net from a register output to an evt_
# port is given double spacing before global routing.
set block [ord::get_db_block]
if {[$block findNonDefaultRule evt_spacing] eq "NULL"} {
  create_ndr -name evt_spacing -spacing {M2:M6 *2}
}

set spaced {}
foreach bterm [$block getBTerms] {
  if {![string match evt_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  while {$net ne "NULL" && [lsearch -exact $spaced $net] < 0} {
    lappend spaced $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} break
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
}
foreach net $spaced {
  assign_ndr -ndr evt_spacing -net [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 974 "[llength $spaced] evt_ nets routed again with double spacing"
