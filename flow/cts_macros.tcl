# Macro clocks before the tree

set block [ord::get_db_block]

# estimate the tree's wires on M5
# The platform's default is about 51 ohm/um and M5 has 19, so the tree
# would otherwise be built for a slower wire than it gets.
set_wire_rc -clock -layer M5

# take the macro clock pins off core_clk
# The tree builder puts macros on a branch that it balances to the flops.
# They rejoin the clock root after the tree is built, so that they are
# clocked well ahead of their issue registers.
set clock_net [[$block findBTerm core_clk] getNet]
set ::qmux_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    utl::error FLW 811 "[$inst getName] clk is not on core_clk"
  }
  $pin disconnect
  lappend ::qmux_macro_clocks [$inst getName]
}
utl::info FLW 812 "took [llength $::qmux_macro_clocks] macro clock pins off core_clk"
