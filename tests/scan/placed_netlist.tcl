# ============================================================================
# placed_netlist.tcl : netlist of a database before routing
# ============================================================================

# Usage: openroad -exit -no_init placed_netlist.tcl, with DATABASE and
# NETLIST in the environment.

read_db $::env(DATABASE)

# Physical-only cells
# Taps, fill and decaps have no signal pin and are left out, as the flow
# leaves them out of 6_final.v.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "placed_netlist: $::env(NETLIST) written without [llength $physical] physical-only masters"
