# ============================================================================
# top_synth.tcl : partition instances without parameters
# ============================================================================

# The SystemVerilog front end hands a black box's local parameters and loop
# variables on to its instances, and OpenROAD's netlist reader cannot parse
# them. A partition has no parameter to set, so they are removed.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$partition]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$partition
  }
}
