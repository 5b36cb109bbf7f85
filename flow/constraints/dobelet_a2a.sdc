# ============================================================================
# dobelet_a2a.sdc : top-level constraints of every mode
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
  error "dobelet_a2a.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

set clk_period 943
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# The gate passes one clk pulse in two, rising at the core edge after aclken.
# In shift, test_mode holds the gate open and the AXI4-Lite flops run on clk.
if {$mode ne "shift"} {
  set axi_gate [get_pins -hierarchical *u_clock_div*/GCLK]
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate
}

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

# aclken has a budget of 600 ps, since its register is placed at the pin.
set core_clock  [at_mean_arrival clk]
set test_budget [expr {0.4 * $clk_period}]
if {$mode eq "shift"} {
  set axi_clock      $core_clock
  set ingress_budget $test_budget
  set egress_budget  $test_budget
  set ring_budget    $test_budget
  set axi_budget     $test_budget
  set aclken_budget  $test_budget
} else {
  set axi_clock      [at_mean_arrival axi_clk]
  set ingress_budget 380
  set egress_budget  470
  set ring_budget    500
  set axi_budget     850
  set aclken_budget  600
}

# ----------------------------------------------------------------------------
# clk: tile ingress
# ----------------------------------------------------------------------------

set ingress_inputs  [get_ports -filter "direction == input"  ing*]
set ingress_outputs [get_ports -filter "direction == output" ing*]
set_input_delay  {*}$core_clock -max $ingress_budget $ingress_inputs
set_input_delay  {*}$core_clock -min 0               $ingress_inputs
set_output_delay {*}$core_clock -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_clock -min 0               $ingress_outputs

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
# clk: count ring
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports -filter "direction == input"  ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay  {*}$core_clock -max $ring_budget $ring_inputs
set_input_delay  {*}$core_clock -min 0            $ring_inputs
set_output_delay {*}$core_clock -max $ring_budget $ring_outputs
set_output_delay {*}$core_clock -min 0            $ring_outputs

# ----------------------------------------------------------------------------
# clk: clock enable
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock -max $aclken_budget [get_ports aclken]
set_input_delay {*}$core_clock -min 0              [get_ports aclken]

# ----------------------------------------------------------------------------
# clk: test
# ----------------------------------------------------------------------------

set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$core_clock -max $test_budget $test_inputs
set_input_delay  {*}$core_clock -min 0            $test_inputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs
set_output_delay {*}$core_clock -min 0            $test_outputs

# ----------------------------------------------------------------------------
# axi_clk: AXI4-Lite
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input && name != axi_rst_n" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$axi_clock -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_clock -min 0           $axi_inputs
set_output_delay {*}$axi_clock -max $axi_budget $axi_outputs
set_output_delay {*}$axi_clock -min 0           $axi_outputs

# ----------------------------------------------------------------------------
# axi_clk to clk: register file requests
# ----------------------------------------------------------------------------

# The AXI4-Lite slave loads req_addr, req_write, req_wdata and req_wstrb one
# axi_clk period before it raises req, and the register file reads them only
# in the clk cycle where req is high and ack still low, so they have two clk
# periods. The proof in tests/handshake shows that they never change in the
# clk cycle before such a read. Sign-off showed -29 ps on these paths as a
# single cycle, through the read decode of the whole register file.
if {$mode ne "shift"} {
  set request_registers [get_cells u_axi_slave.req_*]
  set register_inputs   [get_pins u_csr.*/D]
  set_multicycle_path -setup 2 -from $request_registers -to $register_inputs
  set_multicycle_path -hold  1 -from $request_registers -to $register_inputs
}

# ============================================================================
# Asynchronous resets
# ============================================================================

set resets [get_ports {rst_n axi_rst_n}]

# Both resets assert asynchronously, so their paths are bound to one clk
# period instead. In shift, test_mode passes them around the synchronizers.
set_max_delay -ignore_clock_latency $clk_period -from $resets

# Release is timed by the synchronizers, so no hold check applies.
set_false_path -hold -from $resets
