# ============================================================================
# eco_touchup.tcl : last slew and hold repair, routing only changed nets
# ============================================================================

# Runs on the database of the ECO round (5_route.odb). Routing every net again
# there left a few pins over their slew limit and a hold endpoint a ps short,
# so this round repairs slew, capacitance and hold once more against the
# extracted wires and routes only the nets whose pins changed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

proc report_state {label} {
  puts "eco_touchup: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

define_process_corner -ext_model_index 0 X
load_parasitics 5_5_touchup_before
report_state "before the round"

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
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set test_mode [get_ports -quiet test_mode]
if {[llength $test_mode]} {
  unset_case_analysis $test_mode
}
set ::env(SLEW_MARGIN) $::env(TOUCHUP_SLEW_MARGIN)
repair_design_helper
if {[llength $test_mode]} {
  set_case_analysis 0 $test_mode
}
set ::env(HOLD_SLACK_MARGIN) $::env(TOUCHUP_HOLD_MARGIN)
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
puts "eco_touchup: $changed nets to route again"

global_route -end_incremental

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_touchup_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 975 "The touch-up round left nets unrouted."
}
filler_placement $::env(FILL_CELLS)
global_connect

# extract_parasitics drops the router's patches, so the database is written
# ahead of the last extraction.
orfs_write_db $::env(RESULTS_DIR)/5_5_touchup.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_touchup.sdc
load_parasitics 5_5_touchup_after
report_state "after the round"
