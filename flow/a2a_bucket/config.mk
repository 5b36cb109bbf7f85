# ============================================================================
# config.mk : ORFS settings of the a2a_bucket partition
# ============================================================================

export PLATFORM              = asap7
export DESIGN_NAME           = a2a_bucket
export DESIGN_NICKNAME       = a2a_bucket

PROJECT_DIR                 := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TEAM_SCRIPTS                := $(PROJECT_DIR)/flow/scripts

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES         = $(PROJECT_DIR)/rtl/a2a_pkg.sv \
                               $(PROJECT_DIR)/rtl/a2a_clock_gate.sv \
                               $(PROJECT_DIR)/rtl/a2a_sram.sv \
                               $(PROJECT_DIR)/rtl/a2a_collar.sv \
                               $(PROJECT_DIR)/rtl/a2a_bank.sv \
                               $(PROJECT_DIR)/rtl/a2a_writer.sv \
                               $(PROJECT_DIR)/rtl/a2a_base.sv \
                               $(PROJECT_DIR)/rtl/a2a_ingress.sv \
                               $(PROJECT_DIR)/rtl/a2a_bucket.sv
export SYNTH_HDL_FRONTEND    = slang

# The flow times the merged view of flow_view.sdc. place_report.tcl reads
# the sign-off SDC again for each sign-off mode.
export CONSTRAINTS           = $(PROJECT_DIR)/flow/constraints/a2a_bucket.sdc
export FLOW_SDC              = $(PROJECT_DIR)/flow/constraints/flow_view.sdc
export SDC_FILE              = $(FLOW_SDC)
export SIGNOFF_MODE          = merged

export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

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
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN    = 0
# The ECO round routes every net again, which moved setup by up to 24 ps,
# so it repairs setup with a margin.
export ECO_SETUP_MARGIN      = 20
# Its slew and capacitance repair keeps 25% to spare against the drift of
# routing every net again. Hold keeps the flow's 10 ps, which release-1 held
# through the new route (+9.7 ps at sign-off).
export ECO_SLEW_MARGIN       = 25
export ECO_CAP_MARGIN        = 25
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

# The core is as wide as the row of banks, and outline.tcl takes its height
# from the synthesized area at the target utilization:
#   banks    2 pairs x (16.720 + 12.0 + 16.720) on the 0.054 um site grid = 91.044 um
#   die      91.044 + 2 x 2.16 = 95.364, up to 95.472 (221 x 0.432, on the site and M5 grids)
#   width    95.472 - 2 x 2.16 = 91.152 um
#   area     (synthesized cells + scan growth) x PLACE_GROWTH + 8 x 702.24 um2 of macros
#   height   area / 0.54 / 91.152, rounded up to whole rows
export CORE_WIDTH            = 91.152
export CORE_INSET            = 2.16
export UTILIZATION           = 54
export PLACE_GROWTH          = 1.08
export COLLAR_CHANNEL        = 12.0
export PRE_FLOORPLAN_TCL     = $(TEAM_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL    = $(TEAM_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS        = $(TEAM_SCRIPTS)/bucket_pins.tcl

export MACRO_PLACEMENT_TCL   = $(TEAM_SCRIPTS)/bucket_macros.tcl
export MACRO_ROWS_HALO_X     = 2.0
export MACRO_ROWS_HALO_Y     = 2.0

export PDN_TCL               = $(TEAM_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(TEAM_SCRIPTS)/scan_stitch.tcl
# Each input's port buffer stands at its pin (port_buffers.tcl), because the
# top's timing view lumps the wire ahead of it at the pin.
export PORT_BUFFERS_AT_PINS  = 1
export POST_RESIZE_TCL       = $(TEAM_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS           = 8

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

# The macros are clocked this many ps ahead of the registers' mean. At 60 ps
# the SRAM clock pins were the earliest sinks of clk (328 ps against registers
# from 354 to 451 ps at SS), 23 ps beyond the skew limit.
export SRAM_CLOCK_LEAD        = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The kit ships no layout of fakeram_256x64, so the GDS keeps it as an empty
# cell.
export GDS_ALLOW_EMPTY        = fakeram_256x64
