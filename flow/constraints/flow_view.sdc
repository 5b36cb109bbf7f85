# ============================================================================
# flow_view.sdc : the flow's timing view over the sign-off constraints
# ============================================================================

# The flow times one view, merged: the sign-off SDC's func mode with scan_en
# left free, so that hold repair sees the scan paths. The lines below exist
# only in the flow. Sign-off reads the level's own SDC, one mode at a time.
source $::env(CONSTRAINTS)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en switches only in shift, where the period is 10 ns; func and bist
# hold it low. Timed at 943 ps here it made setup repair chase paths that
# sign-off never sees, so setup from it is left out. Its hold paths and its
# slew, capacitance and fanout are still repaired.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# AXI4-Lite inputs in shift
# ----------------------------------------------------------------------------

# In shift the AXI4-Lite registers run on clk and their inputs count from
# clk's mean arrival, which came up to 20 ps ahead of the gated branch. The
# flow can't time that case beside func: with two corners in one session the
# divided clock takes the slow corner's latency at the fast one too, so a
# minimum delay against clk read a false 131 ps hold miss. The inputs' hold
# is repaired against axi_clk with 20 ps to spare instead.
set flow_axi_inputs [get_ports -quiet -filter "direction == input && name != axi_rst_n" axi_*]
if {[llength $flow_axi_inputs]} {
  set_input_delay {*}[at_mean_arrival axi_clk] -min -20 $flow_axi_inputs
}
