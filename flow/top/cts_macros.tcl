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
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
utl::info FLW 972 "[llength $::macro_clock_pins] macro clock pins taken off clk"
