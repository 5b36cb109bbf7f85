# ============================================================================
# cts_prepare.tcl : clock wire model and macro clock pins before the tree
# ============================================================================

# Clock wires
# The platform models clock wires at 51 ohm/um, while the clocks route on M4
# and above (19 ohm/um on M5). With the stock figure the builder adds levels
# that the routed tree does not need.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder puts macros (SRAMs, and the partitions at the top) on a
# tree of their own, which clocked them well ahead of the flops on this kit.
# Their clock pins leave the net here, and cts_repair.tcl (SRAMs) or
# cts_trunk.tcl (partitions) hangs them on the tree once it is built.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lappend ::macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}
puts "cts_prepare: [llength $::macro_clocks] macro clock pins set aside"
