# ============================================================================
# a2a_switch.sdc : switch partition constraints of every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# Mode
# merged is the flow's mode: func timing with scan_en left free, so that
# repair also sees the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift merged}} {
  error "a2a_switch.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

set clk_period 943
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Case analysis
# ============================================================================

# Test inputs held as the mode states
if {$mode in {func bist merged}} {
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every port but run and the test inputs is registered next to its pin and
# gets 300 ps inside the partition. A path between partitions then has
# 943 - 30 - 2 x 300 = 313 ps of top-level wire. A port that meets a top-level
# pin takes that pin's budget plus 50 ps for the port buffer and band.
# Between partitions both ends are registers at the mean arrival, so the
# receiving side counts on 30 ps of the sender's clock-to-output, and every
# output guarantees it (-min -30). A port that meets a top-level pin keeps a
# minimum of 0.
set core_clock  [at_mean_arrival clk]
set test_budget [expr {0.4 * $clk_period}]
set partition_hold 30
if {$mode eq "shift"} {
  set partition_budget $test_budget
  set egress_budget    $test_budget
  set run_budget       $test_budget
} else {
  set partition_budget 613
  set egress_budget    520
  set run_budget       200
}

# ----------------------------------------------------------------------------
# clk: egress links
# ----------------------------------------------------------------------------

set egress_inputs  [get_ports -filter "direction == input"  egr*]
set egress_outputs [get_ports -filter "direction == output" egr*]
set_input_delay  {*}$core_clock -max $egress_budget $egress_inputs
set_input_delay  {*}$core_clock -min 0              $egress_inputs
set_output_delay {*}$core_clock -max $egress_budget $egress_outputs
set_output_delay {*}$core_clock -min 0              $egress_outputs

# ----------------------------------------------------------------------------
# clk: bucket side
# ----------------------------------------------------------------------------

set bucket_inputs  [get_ports -filter "direction == input"  bkt_*]
set bucket_outputs [get_ports -filter "direction == output" bkt_*]
set_input_delay  {*}$core_clock -max $partition_budget $bucket_inputs
set_input_delay  {*}$core_clock -min $partition_hold  $bucket_inputs
set_output_delay {*}$core_clock -max $partition_budget $bucket_outputs
set_output_delay {*}$core_clock -min -$partition_hold $bucket_outputs

# ----------------------------------------------------------------------------
# clk: top side
# ----------------------------------------------------------------------------

set top_inputs  [get_ports -filter "direction == input"  {rst cluster* top_*}]
set top_outputs [get_ports -filter "direction == output" {top_* drain_active layer_done}]
set_input_delay  {*}$core_clock -max $partition_budget $top_inputs
set_input_delay  {*}$core_clock -min $partition_hold  $top_inputs
set_output_delay {*}$core_clock -max $partition_budget $top_outputs
set_output_delay {*}$core_clock -min -$partition_hold $top_outputs

# ----------------------------------------------------------------------------
# clk: run
# ----------------------------------------------------------------------------

# run comes unregistered from the top's reset synchronizer and only gates
# egrP_valid, which leaves 943 - 30 - 200 - 520 = 193 ps for that gate.
set_input_delay {*}$core_clock -max $run_budget [get_ports run]
set_input_delay {*}$core_clock -min 0           [get_ports run]

# ----------------------------------------------------------------------------
# clk: test
# ----------------------------------------------------------------------------

# The scan ports meet the top's scan ports, so in func and bist they take the
# top's test budget plus 50 ps for the top's port buffer and band, as every
# port that meets a top-level pin does. They took the top's whole budget
# before, which left the top's wire nothing: flat timing read the switch's
# scan_out[14] to the top's scan_out[54] 32.7 to 35.8 ps short in release-2
# and the scratch top runs on its partitions.
if {$mode eq "shift"} {
  set scan_budget $test_budget
} else {
  set scan_budget [expr {$test_budget + 50}]
}
set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$core_clock -max $scan_budget $test_inputs
set_input_delay  {*}$core_clock -min 0            $test_inputs
set_output_delay {*}$core_clock -max $scan_budget $test_outputs
set_output_delay {*}$core_clock -min 0            $test_outputs
