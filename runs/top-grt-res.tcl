# ============================================================================
# top-grt-res.tcl : the top's global route again, with or without the
# resistance-aware layer assignment, on an ECO round's database
# ============================================================================

# Run through the flow's `run` target from the top's work folder, with
# RUN_SCRIPT set to this file and PROBE_ARGS to extra global_route options
# (empty, or -resistance_aware). It reads 5_4_eco_round1.odb and the
# extraction that the second round wrote of it (5_4_eco_before.spef),
# destroys every signal wire as the ECO round does, routes globally once,
# and reports the global route's estimates. It writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_round1.odb 5_1_grt.sdc
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before.spef
report_worst_slack -max
set block [ord::get_db_block]
remove_fillers
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
set start [clock seconds]
global_route {*}$::env(GLOBAL_ROUTE_ARGS) {*}$::env(PROBE_ARGS)
puts "probe: global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 15 -format end -corner slow
report_checks -path_delay max -to [get_pins {u_count.rx_total[212]$_SDFFE_PP0P_/D}] \
  -fields {slew cap fanout} -digits 1 -corner slow
report_check_types -max_slew -violators
