# ============================================================================
# top_views.mk : the partitions' views that the top level links
# ============================================================================

# Included by top.mk. The views' stamps hash this file, not top.mk, so that
# a change to the top's later stages leaves the views and the top's
# floorplan, placement and tree as they are.

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# Each Liberty view is written in a session with one corner loaded, slow,
# then fast, then typical. With several loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top. The partition configs
# name no typical libraries, so the session names them.
# Every input pin of a view gets a slew limit (ps), so that the top drives
# the partitions with about the edge they were signed off with. The clock
# arcs are measured through the buffer that the top's ECO places at each
# partition clock pin (partition_model.tcl).
TYP_VIEW_LIBS          = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
PARTITION_PIN_SLEW     = 200
PARTITION_CLOCK_DRIVER = $(shell sed -n 's/^export CTS_BUF_LIST *= *//p' $(FLOW_DIR)/dobelet_a2a/config.mk)
VIEW_SCRIPTS           = $(addprefix $(FLOW_DIR)/scripts/,top_abstract.tcl partition_model.tcl partition_drive.tcl)
view_session           = $(call ORFS,$(1)) run WORK_HOME=$(BUILD_DIR)/dobelet_a2a \
                         RUN_SCRIPT=$(FLOW_DIR)/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=views_$(3) \
                         ABSTRACT_DATABASE=$(2) VIEWS_DIR=$(TOP_VIEWS) CORNERS=$(3) \
                         PARTITION_PIN_SLEW=$(PARTITION_PIN_SLEW) PARTITION_CLOCK_DRIVER=$(PARTITION_CLOCK_DRIVER)

define views
$$(TOP_STAMPS)/views_$(1).sha256: $$($(2)_RESULTS)/$$(ABSTRACT_SOURCE).odb FORCE
	$$(call stamp,$$($(2)_RESULTS)/$$(ABSTRACT_SOURCE).odb $(FLOW_DIR)/$(1)/config.mk \
	  $(FLOW_DIR)/constraints/$(1).sdc $(VIEW_SCRIPTS) $(FLOW_DIR)/top_views.mk $(FLOW_DIR)/dobelet_a2a/config.mk)

$$(TOP_VIEWS)/$(1).lef: $$(TOP_STAMPS)/views_$(1).sha256
	@mkdir -p $$(TOP_VIEWS)
	$$(call view_session,$(1),$$($(2)_RESULTS)/$$(ABSTRACT_SOURCE).odb,slow)
	$$(call view_session,$(1),$$($(2)_RESULTS)/$$(ABSTRACT_SOURCE).odb,fast)
	$$(call view_session,$(1),$$($(2)_RESULTS)/$$(ABSTRACT_SOURCE).odb,typ) TYP_LIB_FILES='$$(TYP_VIEW_LIBS)'
endef

$(eval $(call views,a2a_bucket,bucket))
$(eval $(call views,a2a_switch,switch))

TOP_VIEW_FILES := $(TOP_VIEWS)/a2a_bucket.lef $(TOP_VIEWS)/a2a_switch.lef
