# ============================================================================
# eco.tcl : repair of the routed database against extracted parasitics
# ============================================================================

# Runs after detailed routing and fill, on what sign-off will read: slew and
# capacitance, setup and hold are repaired against the extracted wires, ports
# that reach logic without a buffer get one, and only the nets that changed
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# ECO_PARASITICS names a folder of SPEF by corner (SS.spef, FF.spef), such as
# the parasitics of the last sign-off run. Without it the routed wires are
# extracted here, one set for both corners as sign-off does.
proc load_parasitics {name} {
  if {[env_var_exists_and_non_empty ECO_PARASITICS]} {
    read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
    read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

define_process_corner -ext_model_index 0 X
load_parasitics 5_4_eco_before
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Connectivity before the edits
# ----------------------------------------------------------------------------

proc signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [signature $net]
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Port buffers
# An input port whose net reaches a load that is not a buffer gets a buffer
# of its own beside the port.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  set bare 0
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare || [llength $loads] == 0} {
    continue
  }
  set box    [$bterm getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "eco_port_buffer_$added"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "eco_port_net_$added"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  incr added
}
puts "eco: $added port buffers"

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

unset -nocomplain ::env(ECO_PARASITICS)
load_parasitics 5_4_eco_after
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
