# ============================================================================
# config.mk : ORFS settings of the a2a_switch partition
# ============================================================================

export PLATFORM              = asap7
export DESIGN_NAME           = a2a_switch
export DESIGN_NICKNAME       = a2a_switch

PROJECT_DIR                 := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TEAM_SCRIPTS                := $(PROJECT_DIR)/flow/scripts

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES         = $(PROJECT_DIR)/rtl/a2a_pkg.sv \
                               $(PROJECT_DIR)/rtl/a2a_clock_gate.sv \
                               $(PROJECT_DIR)/rtl/a2a_sched.sv \
                               $(PROJECT_DIR)/rtl/a2a_alloc.sv \
                               $(PROJECT_DIR)/rtl/a2a_select.sv \
                               $(PROJECT_DIR)/rtl/a2a_egress.sv \
                               $(PROJECT_DIR)/rtl/a2a_relay.sv \
                               $(PROJECT_DIR)/rtl/a2a_switch.sv
export SYNTH_HDL_FRONTEND    = slang

# The flow times the merged view of flow_view.sdc. place_report.tcl reads
# the sign-off SDC again for each sign-off mode.
export CONSTRAINTS           = $(PROJECT_DIR)/flow/constraints/a2a_switch.sdc
export FLOW_SDC              = $(PROJECT_DIR)/flow/constraints/flow_view.sdc
export SDC_FILE              = $(FLOW_SDC)
export SIGNOFF_MODE          = merged

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Yosys maps at the slow corner. The first threshold voltage named gives the
# flops and the clock buffers.
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export SYNTH_HIERARCHICAL    = 0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN    = 0
# The ECO round routes every net again, which moved setup by up to 24 ps,
# so it repairs setup with a margin.
export ECO_SETUP_MARGIN      = 20
# Its slew and capacitance repair keeps 25% to spare and its hold repair
# 12 ps, against the drift of routing every net again: in release-1 the worst
# scan link went from 10 ps before the new route to -1.3 ps after it. At
# 15 ps the round buffered 1,596 endpoints, mostly links at 10 to 15 ps.
export ECO_SLEW_MARGIN       = 25
export ECO_CAP_MARGIN        = 25
export ECO_HOLD_MARGIN       = 12
# Hold is repaired to 10 ps, above the 4 to 6 ps by which flat timing read
# hold inside a block worse than the block alone. The scan chains follow the
# clock leaves (scan_reorder.tcl), so the links no longer take thousands of
# buffers.
export HOLD_SLACK_MARGIN     = 10

# Slew and capacitance are repaired with 10% to spare, because the routed
# wires came out longer than global routing's and left pins over the FF
# corner's 320 ps limit.
export SLEW_MARGIN           = 10
export CAP_MARGIN            = 10

# After the ECO round's route, pins over these margins are repaired, a net
# whose pin the resizer leaves over them gets a buffer for its far loads or
# beside the port that drives it, and the edited nets are routed again
# (eco.tcl).
export ECO_TOUCH_UP          = 1
export ECO_SPLIT_BUFFER      = BUFx4f_ASAP7_75t_L
export ECO_SPLIT_RADIUS      = 15

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip runs under both bucket rows and on past them by the egress zone,
# and outline.tcl takes its height from the synthesized area at the target
# utilization, or from the long nets if they need more:
#   length   2 x 95.472 (bucket dies) + 8.208 (channel) + 30.0 (egress) = 229.152 um
#   die      up to 229.392 (531 x 0.432, on the site and M5 grids)
#   width    229.392 - 2 x 2.16 = 225.072 um
#   height   max(area / 0.50 / 225.072, 680 long nets / 0.8 of the M4 and M6 tracks)
export CORE_WIDTH            = 225.072
export CORE_INSET            = 2.16
export UTILIZATION           = 50
export PLACE_GROWTH          = 1.08
export LONG_NETS             = 680
export LONG_NET_SHARE        = 0.8
export PRE_FLOORPLAN_TCL     = $(TEAM_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL    = $(TEAM_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS        = $(TEAM_SCRIPTS)/switch_pins.tcl

# Bucket faces: u_bucket1 and u_bucket3 stand 95.472 + 8.208 um east of
# u_bucket0 and u_bucket2.
export BUCKET_WIDTH          = 95.472
export BUCKET_PITCH          = 103.680
export EGRESS_ZONE           = 30.0

export PDN_TCL               = $(TEAM_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.58
export POST_GLOBAL_PLACE_TCL = $(TEAM_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(TEAM_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS           = 16

# test_mode and scan_en get planned buffer trees (fanout_tree.tcl): groups of
# at most 24 loads within 30 um, each behind a buffer, and a repeater every
# 60 um between levels.
export TREE_BUFFER           = BUFx4f_ASAP7_75t_L
export TREE_FANOUT           = 24
export TREE_SPAN             = 30
export TREE_EDGE             = 60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing is repaired in POST_CTS_TCL, after the SDC is read again against the
# built tree, because the port budgets count from the mean clock arrival.
export PRE_CTS_TCL            = $(TEAM_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(TEAM_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SLVT buffers of one size keep the tree short (about 260 ps at SS in the
# bucket partition, against 300 ps with the stock choice).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

