# ==========================================================================
# cts_macros.tcl : macro clock pins taken off the tree
# ==========================================================================

# The tree builder puts SRAMs and hardened blocks on a macro tree of their
# own, clocked well apart from the registers. Their clock pins leave the
# clock net here and are joined again by cts_balance.tcl once the register
# tree stands.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 971 "no clk port net"
}
set clock_net [$clock_port getNet]

set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
}

# An SRAM is clocked through a clock gate of its own, whose clock pin stands
# in for the SRAM's.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set drives_macro 0
  foreach load [$output getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} { set drives_macro 1 }
  }
  if {!$drives_macro} continue
  if {[llength [$output getITerms]] != 2} {
    utl::error FLW 973 "clock gate [$inst getName] drives more than its SRAM"
  }
  lappend ::macro_clock_pins [list [$inst getName] CLK [[$inst getMaster] getName]]
}

foreach entry $::macro_clock_pins {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
utl::info FLW 972 "[llength $::macro_clock_pins] macro and SRAM gate clock pins taken off clk"
