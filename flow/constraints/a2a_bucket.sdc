# ============================================================================
# a2a_bucket.sdc : bucket partition constraints of every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# Mode
# merged is the flow's mode: func timing with scan_en and the collar
# select left free, so that repair also sees the shift and BIST paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift merged}} {
  error "a2a_bucket.sdc: unknown mode $mode"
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

# The SRAM has a typical view only, so it takes 10% at every corner.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late  -cell_delay 1.10 $sram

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

# Collar select
# The select changes only while every chip enable is low, so in func only the
# functional paths into the macros are real, and in bist only the BIST paths.
# The kit's flops have QN alone, so the pin register holds 1 at QN in func.
set collar_select [get_pins bist_mode_q*/QN]
if {$mode eq "func"} {
  set_case_analysis 1 $collar_select
}
if {$mode eq "bist"} {
  set_case_analysis 0 $collar_select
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
  set ingress_budget   $test_budget
  set run_budget       $test_budget
} else {
  set partition_budget 613
  set ingress_budget   430
  set run_budget       200
}

# ----------------------------------------------------------------------------
# clk: tile ingress
# ----------------------------------------------------------------------------

set ingress_inputs  [get_ports -filter "direction == input"  ing_*]
set ingress_outputs [get_ports -filter "direction == output" ing_*]
set_input_delay  {*}$core_clock -max $ingress_budget $ingress_inputs
set_input_delay  {*}$core_clock -min 0               $ingress_inputs
set_output_delay {*}$core_clock -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_clock -min 0               $ingress_outputs

# ----------------------------------------------------------------------------
# clk: switch side
# ----------------------------------------------------------------------------

set switch_inputs  [get_ports -filter "direction == input"  {rst rd_* drain_done bist_*}]
set switch_outputs [get_ports -filter "direction == output" {rd_* rpt_* err* busy hold_* bist_*}]
set_input_delay  {*}$core_clock -max $partition_budget $switch_inputs
set_input_delay  {*}$core_clock -min $partition_hold  $switch_inputs
set_output_delay {*}$core_clock -max $partition_budget $switch_outputs
set_output_delay {*}$core_clock -min -$partition_hold $switch_outputs

# ----------------------------------------------------------------------------
# clk: run
# ----------------------------------------------------------------------------

# run comes unregistered from the top's reset synchronizer and only gates
# ing_ready, which leaves 943 - 30 - 200 - 430 = 283 ps for that gate.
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
