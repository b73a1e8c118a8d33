# ==========================================================================
# cts_detach.tcl : SRAM clock pins taken off before the tree
# ==========================================================================

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the registers. The clock pin of each SRAM's clock gate is
# taken off here and hung on the register tree once it is built
# (cts_attach.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 951 "SRAM [$inst getName] has no connected clk pin"
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 956 "SRAM [$inst getName] is not clocked by a clock gate"
  }
  set gate_pin [[$driver getInst] findITerm CLK]
  lappend ::sram_clock_pins [list $gate_pin [[$gate_pin getNet] getName] $pin]
  $gate_pin disconnect
}
utl::info FLW 952 "[llength $::sram_clock_pins] SRAM clock gates taken off the clock net"
