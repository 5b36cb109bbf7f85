# ============================================================================
# top.mk : ORFS targets of the dobelet_a2a top level
# ============================================================================

# Included after flow.mk, whose ORFS call, stamps and partition targets it
# uses.

TOP_RESULTS     := $(BUILD_DIR)/dobelet_a2a/results/asap7/dobelet_a2a/base
TOP_STAMPS      := $(BUILD_DIR)/dobelet_a2a/stamps
TOP_VIEWS       := $(BUILD_DIR)/dobelet_a2a/views

# Partition database that the views are taken from. 3_place gives estimates
# before the partitions are routed.
ABSTRACT_SOURCE ?= 6_final

SCRIPTS_dobelet_a2a = top_outline.tcl top_partitions.tcl top_pins.tcl pin_order.tcl scan_swap.tcl \
                      top_pdn.tcl top_bumps.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Synthesis runs without the views, so CI can run it before any partition is
# placed. The database step, which links the views, belongs to the floorplan.
$(TOP_STAMPS)/synth.sha256: FORCE
	$(call stamp,$(FLOW_DIR)/flow.mk $(FLOW_DIR)/dobelet_a2a/config.mk $(FLOW_DIR)/scripts/top_synth.tcl \
	  $(FLOW_DIR)/constraints/dobelet_a2a.sdc \
	  $$($(call ORFS,dobelet_a2a) -s print-VERILOG_FILES | sed 's/^VERILOG_FILES: //') \
	  $$($(call ORFS,dobelet_a2a) -s print-SDC_FILE | sed 's/^SDC_FILE: //'))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha256
	$(call ORFS,dobelet_a2a) do-yosys-canonicalize do-yosys

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

include $(FLOW_DIR)/top_views.mk

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/floorplan.sha256: FORCE
	$(call stamp,$(FLOW_DIR)/dobelet_a2a/config.mk $(addprefix $(FLOW_DIR)/scripts/,$(SCRIPTS_dobelet_a2a)))

$(TOP_STAMPS)/place.sha256: FORCE
	$(call stamp,$(FLOW_DIR)/dobelet_a2a/config.mk $(addprefix $(FLOW_DIR)/scripts/,scan_stitch.tcl fanout_tree.tcl place_repair.tcl))

$(TOP_STAMPS)/cts.sha256: FORCE
	$(call stamp,$(FLOW_DIR)/dobelet_a2a/config.mk $(addprefix $(FLOW_DIR)/scripts/,cts_prepare.tcl cts_trunk.tcl clock_spine.tcl clock_balance.tcl scan_reorder.tcl) \
	  $(FLOW_DIR)/constraints/dobelet_a2a.sdc $(FLOW_DIR)/constraints/flow_view.sdc)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_VIEW_FILES) $(TOP_STAMPS)/floorplan.sha256
	$(call ORFS,dobelet_a2a) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha256
	$(call ORFS,dobelet_a2a) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha256
	$(call ORFS,dobelet_a2a) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(call ORFS,dobelet_a2a) do-grt

$(TOP_STAMPS)/eco.sha256: FORCE
	$(call stamp,$(FLOW_DIR)/top.mk $(FLOW_DIR)/dobelet_a2a/config.mk $(addprefix $(FLOW_DIR)/scripts/,eco.tcl clock_balance.tcl wire_repeaters.tcl))

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call ORFS,dobelet_a2a) do-5_2_route do-5_3_fillcell

# The ECO round, with the partition clocks balanced on the extracted trunks,
# is the last routing step. It routes every net again after its repair, and
# nothing repaired what that route moved: in release-6 the top read setup
# +25.3 ps after the repair and -6.7 ps after the route, and sign-off failed
# it on setup (-12.0 ps) and on one net's slew (342 ps). A second round, on
# the first one's extracted wires and without the clock balance, which the
# first round has made, repairs those: on release-6's routed top it gave
# setup +3.4 ps, hold +13.9 ps and slew met in sign-off (top-eco2-1).
# The second round times the nets that it edits on placement estimates
# (ECO_ESTIMATE_EDITS, see eco.tcl): on the same database it then read
# +24.9 ps setup and +12.1 ps hold in sign-off, and flat timing passed
# (top-eco2-2). The first round keeps wire-load models on its edited nets:
# its clock pads and pin buffers, made ahead of the repair with the
# estimates loaded, left the resizer in a state that it refuses (EST-0104).
#
# Both rounds route every signal net again with the resistance-aware layer
# assignment, which weighs the wire resistance of the nets with the worst
# slack. In release-15 the top's rounds routed the enable net of u_count's
# rx_total registers (wire5557, 20 loads) on M2 and M3 around the west end
# of u_switch: setup went from +2.4 ps on the routed database to -30.6 ps
# after the first round and -58.3 ps after the second. On the first round's
# database with every signal wire routed again (top-grt-res), the global
# route's estimates read -49.3 ps worst setup without it and +8.3 ps with
# it; the wire from wire5557 and the NAND2 at its far load took 197 ps
# without it and 85 ps with it. The other arguments are the flow's defaults.
# The second round makes one touch-up.
# After the second round, wire_repeaters.tcl buffers each routed net whose
# one load is over the slew margin on its route: in release-16 the touch-up
# left four such nets of u_count routed round the west end of u_switch, and
# sign-off failed the top on two of them (392.8 and 342.7 ps at SS).
TOP_ECO_ROUTE_ARGS := -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -resistance_aware
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco.sha256 $(TOP_VIEW_FILES)
	$(call ORFS,dobelet_a2a) ECO_TOUCH_UP=0 GLOBAL_ROUTE_ARGS='$(TOP_ECO_ROUTE_ARGS)' \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco_round1.odb
	$(call ORFS,dobelet_a2a) ECO_INPUT=5_4_eco_round1.odb ECO_CLOCK_BALANCE=0 ECO_ESTIMATE_EDITS=1 \
	  ECO_LATE_SDC=1 ECO_TOUCH_TIMING=1 ECO_TOUCH_ROUNDS=1 GLOBAL_ROUTE_ARGS='$(TOP_ECO_ROUTE_ARGS)' \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round2
	$(call ORFS,dobelet_a2a) ECO_INPUT=5_4_eco.odb ECO_SPEF=5_4_eco_after.spef \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/wire_repeaters.tcl RUN_LOG_NAME_STEM=5_4_repeaters
	cp $(TOP_RESULTS)/5_4_repeaters.sdc $(TOP_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_4_repeaters.odb $@

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(call ORFS,dobelet_a2a) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(bucket_RESULTS)/6_final.gds $(switch_RESULTS)/6_final.gds
	$(call ORFS,dobelet_a2a) do-gds

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-synth top-abstracts top-floorplan top-place top-cts top-grt top-route top-eco top-final top-gds top-report

top-synth:     $(TOP_RESULTS)/1_2_yosys.v
top-abstracts: $(TOP_VIEW_FILES)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.odb
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-grt:       $(TOP_RESULTS)/5_1_grt.odb
top-route:     $(TOP_RESULTS)/5_route.odb
top-eco:       $(TOP_RESULTS)/5_route.odb
top-final:     $(TOP_RESULTS)/6_final.odb
top-gds:       $(TOP_RESULTS)/6_final.gds

# Placed timing at SS in each sign-off mode, sizes and the picture
top-report: $(TOP_RESULTS)/3_place.odb
	$(call ORFS,dobelet_a2a) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report_func REPORT_MODE=func
	$(call ORFS,dobelet_a2a) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report_bist REPORT_MODE=bist
	$(call ORFS,dobelet_a2a) run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_image.tcl RUN_LOG_NAME_STEM=top_image
