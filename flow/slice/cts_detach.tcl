# ==========================================================================
# cts_detach.tcl : SRAM clock pins taken off before the tree
# ==========================================================================

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the registers. Their clock pins are taken off here and hung
# on the register tree once it is built (cts_attach.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 951 "SRAM [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 952 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
