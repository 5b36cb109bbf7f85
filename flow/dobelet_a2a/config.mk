# ============================================================================
# config.mk : ORFS settings of the dobelet_a2a top level
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = dobelet_a2a
export DESIGN_NICKNAME = dobelet_a2a

PROJECT_DIR           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TEAM_SCRIPTS          := $(PROJECT_DIR)/flow/scripts

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The partitions' RTL is read whole, because the front end elaborates a
# black box's body too, but none of it is synthesized into the top. For the
# same reason Yosys reads the SRAM's Liberty file.
export VERILOG_FILES      = $(PROJECT_DIR)/rtl/a2a_pkg.sv \
                            $(PROJECT_DIR)/rtl/a2a_clock_gate.sv \
                            $(PROJECT_DIR)/rtl/a2a_sram.sv \
                            $(PROJECT_DIR)/rtl/a2a_collar.sv \
                            $(PROJECT_DIR)/rtl/a2a_bank.sv \
                            $(PROJECT_DIR)/rtl/a2a_writer.sv \
                            $(PROJECT_DIR)/rtl/a2a_base.sv \
                            $(PROJECT_DIR)/rtl/a2a_ingress.sv \
                            $(PROJECT_DIR)/rtl/a2a_bucket.sv \
                            $(PROJECT_DIR)/rtl/a2a_sched.sv \
                            $(PROJECT_DIR)/rtl/a2a_alloc.sv \
                            $(PROJECT_DIR)/rtl/a2a_select.sv \
                            $(PROJECT_DIR)/rtl/a2a_egress.sv \
                            $(PROJECT_DIR)/rtl/a2a_relay.sv \
                            $(PROJECT_DIR)/rtl/a2a_switch.sv \
                            $(PROJECT_DIR)/rtl/a2a_clock_div.sv \
                            $(PROJECT_DIR)/rtl/a2a_reset_sync.sv \
                            $(PROJECT_DIR)/rtl/a2a_axi_slave.sv \
                            $(PROJECT_DIR)/rtl/a2a_csr.sv \
                            $(PROJECT_DIR)/rtl/a2a_count.sv \
                            $(PROJECT_DIR)/rtl/a2a_ring.sv \
                            $(PROJECT_DIR)/rtl/a2a_bist_ctrl.sv \
                            $(PROJECT_DIR)/rtl/dobelet_a2a.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = a2a_bucket a2a_switch
export SYNTH_CANONICALIZE_TCL = $(TEAM_SCRIPTS)/top_synth.tcl
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The flow times the merged view of flow_view.sdc. place_report.tcl reads
# the sign-off SDC again for each sign-off mode.
export CONSTRAINTS        = $(PROJECT_DIR)/flow/constraints/dobelet_a2a.sdc
export FLOW_SDC           = $(PROJECT_DIR)/flow/constraints/flow_view.sdc
export SDC_FILE           = $(FLOW_SDC)
export SIGNOFF_MODE       = merged

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# top_views.mk writes one Liberty view per corner and session. The views
# stay out of ADDITIONAL_LIBS, which Yosys reads, so synthesis needs no
# placed partition.
export PARTITION_VIEWS    = $(WORK_HOME)/views
PARTITIONS                = a2a_bucket a2a_switch
export ADDITIONAL_LEFS    = $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS)/$(p).lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Yosys maps at the slow corner. The first threshold voltage named gives the
# flops and the clock buffers.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS)/$(p)_slow.lib)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS)/$(p)_fast.lib)
export SETUP_SLACK_MARGIN = 0
# The ECO round routes every net again, which moved setup by up to 24 ps,
# so it repairs setup with a margin.
export ECO_SETUP_MARGIN   = 30
export HOLD_SLACK_MARGIN  = 10
# Routing every net again left four of the count ring's scan links 8.6 ps
# short of hold at FF in release-1, so the round keeps 15 ps of hold and 20%
# of slew and capacitance.
export ECO_HOLD_MARGIN    = 15
export ECO_SLEW_MARGIN    = 20
export ECO_CAP_MARGIN     = 20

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
# The top's second ECO round (top.mk) reads the SDC on its first extraction
# (ECO_LATE_SDC) and its touch-up repairs setup and hold under these margins
# as well (ECO_TOUCH_TIMING), routing only the nets that it edits (eco.tcl).
export ECO_TOUCH_SETUP_MARGIN = 5
export ECO_TOUCH_HOLD_MARGIN  = 5
# Nets of more than this many loads keep their routed wires through the
# touch-up's timing repair (eco.tcl).
export ECO_TOUCH_KEEP_FANOUT  = 16

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# top_outline.tcl builds the die around the partitions, from south to north:
#   port band, u_bucket2 (MX), channel, u_switch, channel, u_bucket0 (R0), port band
# and from west to east:
#   top column, u_bucket0 and u_bucket2, 8.208 um channel, u_bucket1 and u_bucket3,
#   the switch's egress zone, port band
# The switch fixes the east buckets' offset (its BUCKET_PITCH). The column
# is as wide as the synthesized top logic needs at the target utilization.
export CORE_INSET         = 2.16
export PORT_BAND          = 6.48
export CHANNEL            = 8.0
export BUCKET_PITCH       = 103.680
export UTILIZATION        = 50
export PLACE_GROWTH       = 1.10
export PRE_FLOORPLAN_TCL  = $(TEAM_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(TEAM_SCRIPTS)/top_partitions.tcl
export IO_CONSTRAINTS     = $(TEAM_SCRIPTS)/top_pins.tcl

# The macro placer finds every partition fixed and only checks that each
# fits the core with its halo, which the 10 um default fails for the switch.
export POST_MACRO_PLACE_TCL = $(TEAM_SCRIPTS)/scan_swap.tcl
export MACRO_PLACE_HALO     = 2.0 2.0
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 2.0

# Power bumps stand on a square grid, VDD and VSS alternating in both
# directions, and the M8 and M9 mesh runs under them. The mesh carried most
# of the buckets' drop (2.31% with four pairs of 1.6 um straps per pitch), so
# it has five pairs of 1.92 um, near the 2 um width limit of both layers with
# 2.08 um between straps, and two straps of each net under every pad.
export BUMP_PITCH         = 40.0
export BUMP_PAD           = 16.0
export MESH_PAIRS         = 5
export MESH_WIDTH         = 1.92
export PDN_TCL            = $(TEAM_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL       = $(TEAM_SCRIPTS)/top_bumps.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.60
export POST_GLOBAL_PLACE_TCL = $(TEAM_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL    = $(TEAM_SCRIPTS)/place_repair.tcl

# The top's own flops fill scan_in[7:0]. The AXI4-Lite flops, behind the
# clock gate of a2a_clock_div, take chain 7 alone.
export SCAN_CHAINS        = 8
export SCAN_OWN_CLOCK     = u_clock_div.u_gate.u_icg
export SCAN_OWN_CHAINS    = 1

# test_mode and scan_en get planned buffer trees (fanout_tree.tcl): groups of
# at most 24 loads within 30 um, each behind a buffer, and a repeater every
# 60 um between levels.
export TREE_BUFFER        = BUFx4f_ASAP7_75t_L
export TREE_FANOUT        = 24
export TREE_SPAN          = 30
export TREE_EDGE          = 60
# Repeater paths that would cross a partition go round it on a grid of
# PATH_GRID um over the free area (fanout_tree.tcl).
export PATH_GRID          = 2.16

# Each partition's copy of the run register, with its test-mode select,
# stands beside the partition's run pin (fanout_tree.tcl).
export PLACE_RUN_COPIES   = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing is repaired in POST_CTS_TCL, after the SDC is read again against the
# built tree, because the port budgets count from the mean clock arrival.
export PRE_CTS_TCL            = $(TEAM_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(TEAM_SCRIPTS)/cts_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# cts_trunk.tcl runs a trunk of its own from the clock port to each
# partition's clock pin, and pads the trunks and the top's tree until the
# registers of every level share one arrival.
export TRUNK_STEP             = 50

# Above the builder's leaf buffers, the top's own tree is a binary tree along
# its column, down to taps on bands of at most CLOCK_SPINE_BAND um, with a
# repeater every CLOCK_SPINE_STEP um on its legs (clock_spine.tcl).
export CLOCK_SPINE_BAND        = 25
export CLOCK_SPINE_STEP        = 40

# The top's own tree is then balanced from its registers up with delay buffers of
# about CLOCK_BALANCE_STEP ps each, until no branch lands more than
# CLOCK_BALANCE_TOLERANCE ps ahead of the latest on its net
# (clock_balance.tcl), after the tree step on placement estimates and again
# in the ECO round on the extracted wires.
export CLOCK_BALANCE_STEP      = 21
export CLOCK_BALANCE_TOLERANCE = 8

# The ECO round measures the trunks again on the extracted wires and pads the
# early branches (eco.tcl).
export ECO_CLOCK_BALANCE      = 1

# Partition input pins whose driver stands over 40 um away get a buffer of
# their own in the ECO round, to keep the views' pin slew limit, and so do
# partition output pins with a load over 40 um away, which the partition's
# own small output buffers drove slowly (eco.tcl).
export ECO_PIN_DISTANCE       = 40
# So do partition input pins over 180 ps of edge on the extracted wires, 90%
# of the views' 200 ps pin limit.
export ECO_PIN_SLEW           = 180
export ECO_PIN_BUFFER         = BUFx4f_ASAP7_75t_L

# After the tree the chains are ordered again by clock leaf
# (scan_reorder.tcl), and the wire from each chain's last flop to the buffer
# at its scan_out pin gets a repeater at least every SCAN_TAIL_STEP um. On
# release-9's routed top these wires, each driven by a BUFx2, carried up to
# 0.24 fF per um, and those of 77 to 110 um read 119 to 140 ps at SS, so
# segments of 60 um stay well inside the slew margins on any layer.
export SCAN_TAIL_STEP         = 60

# SLVT buffers of one size keep the tree short (about 260 ps at SS in the
# bucket partition, against 300 ps with the stock choice).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TEAM_SCRIPTS)/final_rc.tcl

# The partitions' layouts are merged from their own GDS.
export ADDITIONAL_GDS     = $(PROJECT_DIR)/build/a2a_bucket/results/asap7/a2a_bucket/base/6_final.gds \
                            $(PROJECT_DIR)/build/a2a_switch/results/asap7/a2a_switch/base/6_final.gds
export GDS_ALLOW_EMPTY    = fakeram_256x64
