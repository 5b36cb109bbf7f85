# ============================================================================
# flow.mk : ORFS targets of the a2a_bucket and a2a_switch partitions
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR   := $(PROJECT_DIR)/build
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 4

# The platform sets DONT_USE_CELLS itself, so only the command line replaces
# it. DFFHQx4 has no scan twin; the scan flops and clock gates stay usable.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ORFS runs its steps one after another; -j1 keeps a parallel make from
# starting a step before the one it reads.
# NUM_CORES_LEVEL pins one level's thread count apart from the others.
ORFS         = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
               WORK_HOME=$(BUILD_DIR)/$(1) \
               NUM_CORES=$(or $(NUM_CORES_$(1)),$(NUM_CORES)) \
               DONT_USE_CELLS='$(DONT_USE)'

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SCRIPTS_a2a_bucket = outline.tcl pin_order.tcl bucket_pins.tcl bucket_macros.tcl pdn.tcl scan_swap.tcl
SCRIPTS_a2a_switch = outline.tcl pin_order.tcl switch_pins.tcl pdn.tcl scan_swap.tcl
SCRIPTS_ROUTE      =

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the sha256 of its inputs and is rewritten only when that
# sum changes.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Partition stages
# ----------------------------------------------------------------------------

define partition
$(2)_RESULTS := $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
$(2)_STAMPS  := $(BUILD_DIR)/$(1)/stamps

$$($(2)_STAMPS)/synth.sha256: FORCE
	$$(call stamp,$(FLOW_DIR)/flow.mk $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/constraints/$(1).sdc \
	  $$$$($$(call ORFS,$(1)) -s print-VERILOG_FILES | sed 's/^VERILOG_FILES: //') \
	  $$$$($$(call ORFS,$(1)) -s print-SDC_FILE | sed 's/^SDC_FILE: //'))

$$($(2)_STAMPS)/floorplan.sha256: FORCE
	$$(call stamp,$(FLOW_DIR)/$(1)/config.mk $(addprefix $(FLOW_DIR)/scripts/,$(SCRIPTS_$(1))))

$$($(2)_STAMPS)/place.sha256: FORCE
	$$(call stamp,$(FLOW_DIR)/$(1)/config.mk $(addprefix $(FLOW_DIR)/scripts/,scan_stitch.tcl fanout_tree.tcl port_buffers.tcl place_repair.tcl))

$$($(2)_STAMPS)/cts.sha256: FORCE
	$$(call stamp,$(FLOW_DIR)/$(1)/config.mk $(addprefix $(FLOW_DIR)/scripts/,cts_prepare.tcl cts_repair.tcl scan_reorder.tcl) \
	  $(FLOW_DIR)/constraints/$(1).sdc $(FLOW_DIR)/constraints/flow_view.sdc)

$$($(2)_STAMPS)/eco.sha256: FORCE
	$$(call stamp,$(FLOW_DIR)/$(1)/config.mk $(addprefix $(FLOW_DIR)/scripts/,eco.tcl clock_balance.tcl))

$$($(2)_STAMPS)/route.sha256: FORCE
	$$(call stamp,$(FLOW_DIR)/$(1)/config.mk $(addprefix $(FLOW_DIR)/scripts/,$(SCRIPTS_ROUTE)))

$$($(2)_RESULTS)/1_synth.odb: $$($(2)_STAMPS)/synth.sha256
	$$(call ORFS,$(1)) do-yosys-canonicalize do-yosys do-1_synth

$$($(2)_RESULTS)/2_floorplan.odb: $$($(2)_RESULTS)/1_synth.odb $$($(2)_STAMPS)/floorplan.sha256
	$$(call ORFS,$(1)) do-floorplan

$$($(2)_RESULTS)/3_place.odb: $$($(2)_RESULTS)/2_floorplan.odb $$($(2)_STAMPS)/place.sha256
	$$(call ORFS,$(1)) do-place

$$($(2)_RESULTS)/4_cts.odb: $$($(2)_RESULTS)/3_place.odb $$($(2)_STAMPS)/cts.sha256
	$$(call ORFS,$(1)) do-cts

$$($(2)_RESULTS)/5_1_grt.odb: $$($(2)_RESULTS)/4_cts.odb $$($(2)_STAMPS)/route.sha256
	$$(call ORFS,$(1)) do-grt

$$($(2)_RESULTS)/5_3_fillcell.odb: $$($(2)_RESULTS)/5_1_grt.odb
	$$(call ORFS,$(1)) do-5_2_route do-5_3_fillcell

# The ECO round on the routed and filled database is the last routing step:
# its result is the routed database that finishing reads.
$$($(2)_RESULTS)/5_route.odb: $$($(2)_RESULTS)/5_3_fillcell.odb $$($(2)_STAMPS)/eco.sha256
	$$(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $$($(2)_RESULTS)/5_4_eco.sdc $$($(2)_RESULTS)/5_route.sdc
	cp $$($(2)_RESULTS)/5_4_eco.odb $$@

$$($(2)_RESULTS)/6_final.odb: $$($(2)_RESULTS)/5_route.odb
	$$(call ORFS,$(1)) do-finish

$$($(2)_RESULTS)/6_final.gds: $$($(2)_RESULTS)/6_final.odb
	$$(call ORFS,$(1)) do-gds

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-final $(2)-gds $(2)-check $(2)-report
$(2)-synth:     $$($(2)_RESULTS)/1_synth.odb
$(2)-floorplan: $$($(2)_RESULTS)/2_floorplan.odb
$(2)-place:     $$($(2)_RESULTS)/3_place.odb
$(2)-cts:       $$($(2)_RESULTS)/4_cts.odb
$(2)-grt:       $$($(2)_RESULTS)/5_1_grt.odb
$(2)-route:     $$($(2)_RESULTS)/5_route.odb
$(2)-eco:       $$($(2)_RESULTS)/5_route.odb
$(2)-final:     $$($(2)_RESULTS)/6_final.odb
$(2)-gds:       $$($(2)_RESULTS)/6_final.gds

$(2)-check: $$($(2)_RESULTS)/3_place.odb
	$$(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

$(2)-report: $$($(2)_RESULTS)/3_place.odb
	$$(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report_func REPORT_MODE=func
	$$(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report_bist REPORT_MODE=bist
endef

$(eval $(call partition,a2a_bucket,bucket))
$(eval $(call partition,a2a_switch,switch))
