# ============================================================================
# views.mk : hand-off views and the boundary-model check
# ============================================================================

# Included by the Makefile after flow/checks.mk, whose Liberty copies, check
# inputs and session commands it uses. The views are taken from the final
# databases and the sign-off runs as they stand. No rule here names a file
# that the flow builds, so a hand-off never starts a flow step, and a missing
# input fails it.

HANDOFF_DIR      ?= $(BUILD_DIR)/handoff
HANDOFF_WORK     ?= $(HANDOFF_DIR)/work
HANDOFF_SIGNOFF  ?= $(BUILD_DIR)/signoff
HANDOFF_JOBS     ?= 2
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SCRIPTS  := $(FLOW_DIR)/handoff
HANDOFF_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
HANDOFF_LEVELS   := a2a_bucket a2a_switch dobelet_a2a
HANDOFF_MODES    := func bist shift
HANDOFF_CORNERS  := SS TT FF

BOUNDARY_OUT        ?= $(HANDOFF_WORK)/boundary
BOUNDARY_MODES      := func bist shift
BOUNDARY_CORNERS    := SS FF
BOUNDARY_MARGIN     ?= 1.0
BOUNDARY_PESSIMISM  ?= 25.0

.PHONY: handoff handoff-views boundary-models handoff-selftest

handoff_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# SPEF and SDC come from the sign-off run, which must have judged the same
# database: its exported copy has to match 6_final.odb byte for byte.
handoff_inputs = $(call handoff_results,$(1))/6_final.odb \
                 $(call handoff_results,$(1))/6_final.gds \
                 $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SIGNOFF)/$(1)/timing/$(mode)/SS/effective.sdc)

define handoff_input_check
.PHONY: handoff-inputs-$(1)
handoff-inputs-$(1):
	@missing=""; \
	for file in $(call handoff_inputs,$(1)); do [ -s $$$$file ] || missing="$$$$missing $$$$file"; done; \
	if [ -n "$$$$missing" ]; then echo "handoff: $(1) lacks$$$$missing"; exit 1; fi
	@cmp -s $(call handoff_results,$(1))/6_final.odb $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb || \
	  { echo "handoff: the sign-off run of $(1) judged another database than its 6_final.odb"; exit 1; }

# The stamp changes only when the content of an input does.
$(HANDOFF_WORK)/$(1).sha256: FORCE | handoff-inputs-$(1)
	$$(call stamp,$(call handoff_inputs,$(1)))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_input_check,$(level))))

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# $(1) level, $(2) yes for a partition, which also gets a LEF abstract
define handoff_level
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_LAYOUT  := $$($(1)_HANDOFF)/$(1).def $$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1)_physical.v \
                $(if $(2),$$($(1)_HANDOFF)/$(1).lef)

# DEF, netlists with and without the physical cells, and the LEF abstract
$$($(1)_LAYOUT) &: $(HANDOFF_WORK)/$(1).sha256 $(HANDOFF_SCRIPTS)/views_layout.tcl $(CHECKS_DIR)/common.tcl
	@rm -rf $(HANDOFF_WORK)/$(1)/layout && mkdir -p $(HANDOFF_WORK)/$(1)/layout $$($(1)_HANDOFF)
	@echo "handoff: $(1) layout views"
	@HANDOFF_DESIGN=$(1) HANDOFF_DATABASE=$(call handoff_results,$(1))/6_final.odb \
	  HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/layout HANDOFF_LEF=$(if $(2),yes,no) \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD_RUN) $(HANDOFF_SCRIPTS)/views_layout.tcl > $(HANDOFF_WORK)/$(1)/layout.log 2>&1 || \
	  { tail -n 5 $(HANDOFF_WORK)/$(1)/layout.log; echo "handoff: no layout views of $(1) (see $(HANDOFF_WORK)/$(1)/layout.log)"; exit 1; }
	@mv $(HANDOFF_WORK)/$(1)/layout/* $$($(1)_HANDOFF)/

# GDS, after the check that a merged top holds its partitions' layouts
$$($(1)_HANDOFF)/$(1).gds: $(HANDOFF_WORK)/$(1).sha256 $(HANDOFF_SCRIPTS)/views_gds.py \
                           $(if $(2),,$(HANDOFF_WORK)/a2a_bucket.sha256 $(HANDOFF_WORK)/a2a_switch.sha256 $$($(1)_HANDOFF)/$(1).def)
	@mkdir -p $(HANDOFF_WORK)/$(1) $$($(1)_HANDOFF)
	@echo "handoff: $(1) GDS"
	@$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/views_gds.py --design $(1) --gds $(call handoff_results,$(1))/6_final.gds \
	  $(if $(2),,--def $$($(1)_HANDOFF)/$(1).def \
	    --partition a2a_bucket=$(call handoff_results,a2a_bucket)/6_final.gds \
	    --partition a2a_switch=$(call handoff_results,a2a_switch)/6_final.gds) \
	  > $(HANDOFF_WORK)/$(1)/gds.log 2>&1 || \
	  { cat $(HANDOFF_WORK)/$(1)/gds.log; echo "handoff: GDS of $(1) refused"; exit 1; }
	@cp $(call handoff_results,$(1))/6_final.gds $$@.new && mv $$@.new $$@

# SPEF of each corner, as sign-off extracted it
$$($(1)_HANDOFF)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).sha256
	@mkdir -p $$(dir $$@)
	@head -n 20 $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$*.spef | grep -q '^\*DESIGN "$(1)"' || \
	  { echo "handoff: $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$*.spef is no SPEF of $(1)"; exit 1; }
	@cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$*.spef $$@.new && mv $$@.new $$@

# SDC of each mode: the constraints that sign-off read and wrote out at SS,
# with the reference pins resolved and the mode's case analysis in place.
# They are in ns and fF, which the added set_units states.
$$($(1)_HANDOFF)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1).sha256
	@mkdir -p $$(dir $$@)
	@effective=$(HANDOFF_SIGNOFF)/$(1)/timing/$$*/SS/effective.sdc; \
	grep -q '^current_design $(1)$$$$' $$$$effective && grep -q '^create_clock ' $$$$effective || \
	  { echo "handoff: $$$$effective holds no clock of $(1)"; exit 1; }; \
	{ echo "# $(1), mode $$*: effective constraints of the sign-off timing at SS"; \
	  echo "set_units -time ns -capacitance fF -resistance kohm"; \
	  cat $$$$effective; } > $$@.new && mv $$@.new $$@

# Scan map traced from the final database, which must hold as many chains
# as the level's configuration asks for. The placement's own report is left
# aside, since a rebuild rewrites it long before the final database.
$(1)_CHAINS := $$(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(FLOW_DIR)/$(1)/config.mk)

$$($(1)_HANDOFF)/$(1)_scan_map.rpt: $(HANDOFF_WORK)/$(1).sha256 $(FLOW_DIR)/scripts/scan_trace.tcl $(FLOW_DIR)/$(1)/config.mk
	@mkdir -p $(HANDOFF_WORK)/$(1) $$(dir $$@)
	@echo "handoff: $(1) scan map"
	@TRACE_DATABASE=$(call handoff_results,$(1))/6_final.odb timeout $(CHECK_TIMEOUT) $(OPENROAD_RUN) \
	  $(FLOW_DIR)/scripts/scan_trace.tcl > $(HANDOFF_WORK)/$(1)/scan_trace.log 2>&1 || \
	  { tail -n 5 $(HANDOFF_WORK)/$(1)/scan_trace.log; echo "handoff: no scan map of $(1)"; exit 1; }
	@grep -E '^(chain|[0-9]+ )' $(HANDOFF_WORK)/$(1)/scan_trace.log > $$@.new
	@chains=$$$$(grep -c '^[0-9]' $$@.new); [ "$$$$chains" = "$$($(1)_CHAINS)" ] || \
	  { echo "handoff: $$$$chains scan chains traced in $(1), its configuration asks for $$($(1)_CHAINS)"; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(1)_VIEWS := $$($(1)_LAYOUT) $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF)/$(1)_scan_map.rpt \
              $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$(corner).spef) \
              $(foreach mode,$(HANDOFF_MODES),$$($(1)_HANDOFF)/$(1)_$(mode).sdc)
endef

$(eval $(call handoff_level,a2a_bucket,yes))
$(eval $(call handoff_level,a2a_switch,yes))
$(eval $(call handoff_level,dobelet_a2a,))

# ----------------------------------------------------------------------------
# Liberty models of the partitions
# ----------------------------------------------------------------------------

# One session for each mode and corner, named LEVEL_MODE_CORNER. The func
# model of every corner is handed off, another mode's where it differs.
define handoff_models
$(HANDOFF_WORK)/model/$(1)_%.lib: $(HANDOFF_WORK)/$(1).sha256 $(HANDOFF_SCRIPTS)/views_model.tcl $(CHECKS_DIR)/common.tcl \
                                  $(FLOW_DIR)/scripts/partition_model.tcl $(FLOW_DIR)/scripts/partition_drive.tcl \
                                  $(FLOW_DIR)/constraints/$(1).sdc $(SEQ_LIBS)
	@mkdir -p $$(dir $$@)
	@echo "handoff: $(1) model $$*"
	@HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  HANDOFF_DATABASE=$(call handoff_results,$(1))/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/CORNER.spef \
	  HANDOFF_SDC=$(FLOW_DIR)/constraints/$(1).sdc HANDOFF_LIBERTY=$$@ HANDOFF_CLOCK_DRIVER=$(PARTITION_CLOCK_DRIVER) \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD_RUN) $(HANDOFF_SCRIPTS)/views_model.tcl > $(HANDOFF_WORK)/model/$(1)_$$*.log 2>&1 || \
	  { rm -f $$@; tail -n 5 $(HANDOFF_WORK)/model/$(1)_$$*.log; echo "handoff: no model $(1)_$$* (see $(HANDOFF_WORK)/model/$(1)_$$*.log)"; exit 1; }

$(1)_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model/$(1)_$(mode)_$(corner).lib))

$(HANDOFF_DIR)/$(1)/$(1)_modes.rpt: $$($(1)_MODELS) $(HANDOFF_SCRIPTS)/views_modes.tcl
	@tclsh $(HANDOFF_SCRIPTS)/views_modes.tcl $(1) $(HANDOFF_WORK)/model $(HANDOFF_DIR)/$(1) \
	  "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)" || { echo "handoff: models of $(1) not compared"; exit 1; }

$(1)_VIEWS += $(HANDOFF_DIR)/$(1)/$(1)_modes.rpt
endef

$(eval $(call handoff_models,a2a_bucket))
$(eval $(call handoff_models,a2a_switch))

# The whole block's view, from a flat session of every level. Its clock is
# driven as the block's SDC drives its inputs, and its resets, bounded by
# path delays, get no arc.
BLOCK_CLOCK_DRIVER := BUFx4_ASAP7_75t_R
BLOCK_ASYNCHRONOUS := rst_n axi_rst_n

$(HANDOFF_WORK)/model/dobelet_a2a_%.lib: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).sha256) \
                                         $(HANDOFF_SCRIPTS)/views_block.tcl $(CHECKS_DIR)/common.tcl $(CHECKS_DIR)/flat_load.tcl \
                                         $(CHECKS_DIR)/flat.sdc $(FLOW_DIR)/scripts/partition_model.tcl \
                                         $(FLOW_DIR)/scripts/partition_drive.tcl $(FLOW_DIR)/constraints/dobelet_a2a.sdc $(SEQ_LIBS)
	@mkdir -p $(dir $@)
	@echo "handoff: dobelet_a2a model $*"
	@HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_LIBERTY=$@ \
	  HANDOFF_CLOCK_DRIVER=$(BLOCK_CLOCK_DRIVER) HANDOFF_ASYNCHRONOUS="$(BLOCK_ASYNCHRONOUS)" \
	  timeout $(CHECK_TIMEOUT) $(STA_RUN) $(HANDOFF_SCRIPTS)/views_block.tcl > $(HANDOFF_WORK)/model/dobelet_a2a_$*.log 2>&1 || \
	  { rm -f $@; tail -n 5 $(HANDOFF_WORK)/model/dobelet_a2a_$*.log; echo "handoff: no model dobelet_a2a_$* (see $(HANDOFF_WORK)/model/dobelet_a2a_$*.log)"; exit 1; }

dobelet_a2a_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model/dobelet_a2a_$(mode)_$(corner).lib))

$(HANDOFF_DIR)/dobelet_a2a/dobelet_a2a_modes.rpt: $(dobelet_a2a_MODELS) $(HANDOFF_SCRIPTS)/views_modes.tcl
	@tclsh $(HANDOFF_SCRIPTS)/views_modes.tcl dobelet_a2a $(HANDOFF_WORK)/model $(HANDOFF_DIR)/dobelet_a2a \
	  "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)" || { echo "handoff: models of dobelet_a2a not compared"; exit 1; }

dobelet_a2a_VIEWS += $(HANDOFF_DIR)/dobelet_a2a/dobelet_a2a_modes.rpt

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$($(level)_VIEWS))

handoff-views: $(HANDOFF_VIEWS)

# Every view is built or the target fails; the listing shows what is there.
handoff:
	@$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -j$(HANDOFF_JOBS) handoff-views
	@{ printf '%12s  %s\n' bytes view; \
	  for level in $(HANDOFF_LEVELS); do \
	    for file in $$(ls $(HANDOFF_DIR)/$$level); do \
	      printf '%12d  %s\n' $$(stat -c %s $(HANDOFF_DIR)/$$level/$$file) $$level/$$file; \
	    done; \
	  done; } | tee $(HANDOFF_DIR)/contents.txt
	@for level in $(HANDOFF_LEVELS); do echo "== $$level models"; cat $(HANDOFF_DIR)/$$level/$${level}_modes.rpt; done
	@echo "handoff: $$(( $$(wc -l < $(HANDOFF_DIR)/contents.txt) - 1 )) views in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Boundary models against flat timing
# ----------------------------------------------------------------------------

# The top timed with the partitions' models, and flat as the flat timing
# check loads it, in each mode at SS and FF on the same databases and under
# the constraints that the top's sign-off wrote out. The block's own model
# is timed at its ports against flat timing in the same way, under port
# constraints that its flat session writes. Sessions are named
# ANALYSIS_MODE_CORNER; each runs afresh and leaves its status beside its log.
BOUNDARY_SESSIONS  := $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(mode)_$(corner)))
PARTITION_RUNS     := $(foreach analysis,model flat,$(foreach session,$(BOUNDARY_SESSIONS),$(BOUNDARY_OUT)/partitions/$(analysis)_$(session).log))
BLOCK_RUNS         := $(foreach analysis,model flat,$(foreach session,$(BOUNDARY_SESSIONS),$(BOUNDARY_OUT)/block/$(analysis)_$(session).log))
BOUNDARY_RUNS      := $(PARTITION_RUNS) $(BLOCK_RUNS)
boundary_sdc        = $(HANDOFF_SIGNOFF)/dobelet_a2a/timing/$(word 1,$(subst _, ,$(1)))/$(word 2,$(subst _, ,$(1)))/effective.sdc
boundary_session    = BOUNDARY_ANALYSIS=$(1) BOUNDARY_MODE=$(word 1,$(subst _, ,$(2))) BOUNDARY_CORNER=$(word 2,$(subst _, ,$(2)))

$(BOUNDARY_OUT)/partitions/model_%.log: $(HANDOFF_WORK)/model/a2a_bucket_%.lib $(HANDOFF_WORK)/model/a2a_switch_%.lib \
                                        $(SEQ_LIBS) FORCE | handoff-inputs-dobelet_a2a
	@mkdir -p $(dir $@)
	@echo "boundary-models: partitions model $* started"
	@$(call boundary_session,model,$*) BOUNDARY_SDC=$(call boundary_sdc,$*) CHECK_REPORT_DIR=$(dir $@) \
	  BOUNDARY_LIBERTY="$(HANDOFF_WORK)/model/a2a_bucket_$*.lib $(HANDOFF_WORK)/model/a2a_switch_$*.lib" \
	  timeout $(CHECK_TIMEOUT) $(STA_RUN) $(HANDOFF_SCRIPTS)/views_boundary.tcl > $@ 2>&1; echo $$? > $(basename $@).status

$(BOUNDARY_OUT)/partitions/flat_%.log: $(SEQ_LIBS) FORCE | $(addprefix handoff-inputs-,$(HANDOFF_LEVELS))
	@mkdir -p $(dir $@)
	@echo "boundary-models: partitions flat $* started"
	@$(call boundary_session,flat,$*) BOUNDARY_SDC=$(call boundary_sdc,$*) CHECK_REPORT_DIR=$(dir $@) \
	  timeout $(CHECK_TIMEOUT) $(STA_RUN) $(HANDOFF_SCRIPTS)/views_boundary.tcl > $@ 2>&1; echo $$? > $(basename $@).status

# The model session reads the port constraints that the flat one wrote.
$(BOUNDARY_OUT)/block/model_%.log: $(HANDOFF_WORK)/model/dobelet_a2a_%.lib $(BOUNDARY_OUT)/block/flat_%.log $(SEQ_LIBS) FORCE
	@mkdir -p $(dir $@)
	@echo "boundary-models: block model $* started"
	@$(call boundary_session,model,$*) BOUNDARY_LIBERTY=$(HANDOFF_WORK)/model/dobelet_a2a_$*.lib CHECK_REPORT_DIR=$(dir $@) \
	  HANDOFF_ASYNCHRONOUS="$(BLOCK_ASYNCHRONOUS)" \
	  timeout $(CHECK_TIMEOUT) $(STA_RUN) $(HANDOFF_SCRIPTS)/views_block_boundary.tcl > $@ 2>&1; echo $$? > $(basename $@).status

$(BOUNDARY_OUT)/block/flat_%.log: $(SEQ_LIBS) FORCE | $(addprefix handoff-inputs-,$(HANDOFF_LEVELS))
	@mkdir -p $(dir $@)
	@echo "boundary-models: block flat $* started"
	@$(call boundary_session,flat,$*) CHECK_REPORT_DIR=$(dir $@) HANDOFF_ASYNCHRONOUS="$(BLOCK_ASYNCHRONOUS)" \
	  timeout $(CHECK_TIMEOUT) $(STA_RUN) $(HANDOFF_SCRIPTS)/views_block_boundary.tcl > $@ 2>&1; echo $$? > $(basename $@).status

boundary-models: $(SEQ_LIBS)
	@rm -f $(BOUNDARY_OUT)/*/*.status $(BOUNDARY_OUT)/*/*.tsv
	@$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -j$(HANDOFF_JOBS) $(BOUNDARY_RUNS)
	@failed=""; \
	for log in $(BOUNDARY_RUNS); do \
	  grep -E '^(PASS|FAIL)  ' $$log || true; \
	  [ "$$(cat $${log%.log}.status 2>/dev/null)" = 0 ] || { tail -n 3 $$log; failed="$$failed $$log"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "boundary-models: FAIL, no result from$$failed"; exit 1; fi
	@status=0; \
	echo "== partitions' views in the top"; \
	tclsh $(HANDOFF_SCRIPTS)/views_boundary_table.tcl $(BOUNDARY_OUT)/partitions "$(BOUNDARY_MODES)" "$(BOUNDARY_CORNERS)" \
	  $(BOUNDARY_MARGIN) $(BOUNDARY_PESSIMISM) partitions || status=1; \
	echo "== the block's view at its ports"; \
	tclsh $(HANDOFF_SCRIPTS)/views_boundary_table.tcl $(BOUNDARY_OUT)/block "$(BOUNDARY_MODES)" "$(BOUNDARY_CORNERS)" \
	  $(BOUNDARY_MARGIN) $(BOUNDARY_PESSIMISM) block || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each script is fed a bad copy of a real input, or a made-up table, and
# must end as the case expects with the expected line. The cases run after
# handoff-selftest-inputs, which writes their inputs afresh from a hand-off
# already built.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
SELFTEST_SIGNOFF := $(HANDOFF_SELFTEST)/signoff
SELFTEST_TABLES  := $(HANDOFF_SELFTEST)/tables
BOUNDARY_CLASSES := top_to_partition partition_to_top partition_to_partition port_to_partition \
                    partition_to_port through_partition

.PHONY: handoff-selftest-inputs

SELFTEST_VIEWS := $(HANDOFF_DIR)/dobelet_a2a/dobelet_a2a.def $(HANDOFF_DIR)/a2a_bucket/a2a_bucket_func_SS.lib

handoff-selftest-inputs:
	@for file in $(SELFTEST_VIEWS); do \
	  [ -s $$file ] || { echo "handoff-selftest: $$file is missing, make handoff first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/models $(HANDOFF_SELFTEST)/empty
	@echo "handoff-selftest: bad inputs in $(HANDOFF_SELFTEST)"
	@$(HANDOFF_PYTHON) -c 'import sys, klayout.db as kdb; layout = kdb.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("a2a_bucket").clear_shapes(); layout.write(sys.argv[2])' \
	  $(call handoff_results,dobelet_a2a)/6_final.gds $(HANDOFF_SELFTEST)/top_bucket_cleared.gds
	@mkdir -p $(SELFTEST_SIGNOFF)/a2a_bucket/layout
	@cp -rs $(HANDOFF_SIGNOFF)/a2a_bucket/parasitics $(HANDOFF_SIGNOFF)/a2a_bucket/timing $(SELFTEST_SIGNOFF)/a2a_bucket/
	@ln -s $(call handoff_results,a2a_switch)/6_final.odb $(SELFTEST_SIGNOFF)/a2a_bucket/layout/final.odb
	@cp $(HANDOFF_DIR)/a2a_bucket/a2a_bucket_func_SS.lib $(HANDOFF_SELFTEST)/models/a2a_bucket_func_SS.lib
	@cp $(HANDOFF_DIR)/a2a_bucket/a2a_bucket_func_SS.lib $(HANDOFF_SELFTEST)/models/a2a_bucket_bist_SS.lib
	@sed '/values(/d' $(HANDOFF_DIR)/a2a_bucket/a2a_bucket_func_SS.lib > $(HANDOFF_SELFTEST)/models/a2a_bucket_shift_SS.lib
	@for analysis in flat model; do \
	  { printf 'analysis\tmode\tcorner\tclass\tcheck\tslack\tviolations\tstartpoint\tendpoint\n'; \
	    for check in setup hold; do for class in $(BOUNDARY_CLASSES); do \
	      printf '%s\tfunc\tSS\t%s\t%s\t50.00\t0\tstart\tend\n' $$analysis $$class $$check; done; done; \
	    printf '%s\tfunc\tSS\tmax_slew\tslew\t-10.00\t3\t-\tpin\n' $$analysis; } > $(SELFTEST_TABLES)/$$analysis.tsv; \
	done
	@for variant in equal optimistic pessimistic one_sided unparsed; do mkdir -p $(SELFTEST_TABLES)/$$variant; cp $(SELFTEST_TABLES)/flat.tsv $(SELFTEST_TABLES)/$$variant/flat_func_SS.tsv; done
	@cp $(SELFTEST_TABLES)/model.tsv $(SELFTEST_TABLES)/equal/model_func_SS.tsv
	@sed '/partition_to_partition\thold/s/\t50.00\t/\t55.00\t/' $(SELFTEST_TABLES)/model.tsv > $(SELFTEST_TABLES)/optimistic/model_func_SS.tsv
	@sed '/top_to_partition\tsetup/s/\t50.00\t/\t20.00\t/' $(SELFTEST_TABLES)/model.tsv > $(SELFTEST_TABLES)/pessimistic/model_func_SS.tsv
	@sed '/port_to_partition\tsetup/s/\t50.00\t0\tstart\tend/\tnone\t0\t-\t-/' $(SELFTEST_TABLES)/model.tsv > $(SELFTEST_TABLES)/one_sided/model_func_SS.tsv
	@sed '/through_partition\thold/s/\tstart\tend$$//' $(SELFTEST_TABLES)/model.tsv > $(SELFTEST_TABLES)/unparsed/model_func_SS.tsv

# Commands and expected lines of the cases
SELFTEST_VIEW_ENV := HANDOFF_DESIGN=a2a_bucket HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_CLOCK_DRIVER=$(PARTITION_CLOCK_DRIVER) \
                     HANDOFF_DATABASE=$(call handoff_results,a2a_bucket)/6_final.odb \
                     HANDOFF_SDC=$(FLOW_DIR)/constraints/a2a_bucket.sdc HANDOFF_LIBERTY=$(HANDOFF_SELFTEST)/model.lib

case_gds_cleared       = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/views_gds.py --design dobelet_a2a \
                         --gds $(HANDOFF_SELFTEST)/top_bucket_cleared.gds --def $(HANDOFF_DIR)/dobelet_a2a/dobelet_a2a.def \
                         --partition a2a_bucket=$(call handoff_results,a2a_bucket)/6_final.gds
line_gds_cleared       = ^FAIL +a2a_bucket cells +[0-9]+ cells from 6_final.gds, 0 missing, [1-9][0-9]* layers differ
case_model_no_spef     = env $(SELFTEST_VIEW_ENV) HANDOFF_SPEF=$(HANDOFF_SELFTEST)/missing/CORNER.spef \
                         $(OPENROAD_RUN) $(HANDOFF_SCRIPTS)/views_model.tcl
line_model_no_spef     = missing/SS.spef is missing or empty
case_inputs_missing    = $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) HANDOFF_SIGNOFF=$(HANDOFF_SELFTEST)/empty \
                         HANDOFF_DIR=$(HANDOFF_SELFTEST)/handoff handoff
line_inputs_missing    = ^handoff: (a2a_bucket|a2a_switch|dobelet_a2a) lacks .*/empty/.*/layout/final.odb
case_other_database    = $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) HANDOFF_SIGNOFF=$(SELFTEST_SIGNOFF) \
                         HANDOFF_DIR=$(HANDOFF_SELFTEST)/handoff $(HANDOFF_SELFTEST)/handoff/a2a_bucket/a2a_bucket_SS.spef
line_other_database    = ^handoff: the sign-off run of a2a_bucket judged another database
case_modes_same        = tclsh $(HANDOFF_SCRIPTS)/views_modes.tcl a2a_bucket $(HANDOFF_SELFTEST)/models \
                         $(HANDOFF_SELFTEST)/modes_same "func bist" SS && cat $(HANDOFF_SELFTEST)/modes_same/a2a_bucket_modes.rpt
line_modes_same        = ^bist +SS +as func
case_modes_empty       = tclsh $(HANDOFF_SCRIPTS)/views_modes.tcl a2a_bucket $(HANDOFF_SELFTEST)/models \
                         $(HANDOFF_SELFTEST)/modes_empty "func shift" SS
line_modes_empty       = a2a_bucket_shift_SS.lib holds no timing table
case_table_equal       = tclsh $(HANDOFF_SCRIPTS)/views_boundary_table.tcl $(SELFTEST_TABLES)/equal func SS 1.0 25.0 partitions
line_table_equal       = ^boundary_models: PASS
case_table_optimistic  = tclsh $(HANDOFF_SCRIPTS)/views_boundary_table.tcl $(SELFTEST_TABLES)/optimistic func SS 1.0 25.0 partitions
line_table_optimistic  = ^func +SS +hold +partition_to_partition +\+55.0 +\+50.0 +\+5.0 .* OPTIMISTIC$$
case_table_pessimistic = tclsh $(HANDOFF_SCRIPTS)/views_boundary_table.tcl $(SELFTEST_TABLES)/pessimistic func SS 1.0 25.0 partitions
line_table_pessimistic = ^func +SS +setup +top_to_partition +\+20.0 +\+50.0 +-30.0 .* PESSIMISTIC$$
case_table_one_sided   = tclsh $(HANDOFF_SCRIPTS)/views_boundary_table.tcl $(SELFTEST_TABLES)/one_sided func SS 1.0 25.0 partitions
line_table_one_sided   = ^func +SS +setup +port_to_partition +none .*FAIL, in one analysis alone
case_table_unparsed    = tclsh $(HANDOFF_SCRIPTS)/views_boundary_table.tcl $(SELFTEST_TABLES)/unparsed func SS 1.0 25.0 partitions
line_table_unparsed    = model_func_SS.tsv: unparsed line: model.func.SS.through_partition.hold
case_table_missing     = tclsh $(HANDOFF_SCRIPTS)/views_boundary_table.tcl $(SELFTEST_TABLES) func SS 1.0 25.0 partitions
line_table_missing     = model_func_SS.tsv is missing

# $(1) case, $(2) pass or fail
define handoff_case
$(HANDOFF_SELFTEST)/$(1).result:
	@rm -f $$@
	@if $$(case_$(1)) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then outcome=pass; else outcome=fail; fi; \
	if [ $$$$outcome = $(2) ] && grep -q -E '$$(line_$(1))' $(HANDOFF_SELFTEST)/$(1).log; then \
	  echo "$(1): $(2) as it should: $$$$(grep -m 1 -E '$$(line_$(1))' $(HANDOFF_SELFTEST)/$(1).log | cut -c 1-150)" | tee $$@; \
	else \
	  echo "$(1): $$$$outcome, but $(2) with the expected line was due (see $(HANDOFF_SELFTEST)/$(1).log)"; \
	fi
endef

HANDOFF_CASES := gds_cleared:fail model_no_spef:fail inputs_missing:fail other_database:fail modes_same:pass \
                 modes_empty:fail table_equal:pass table_optimistic:fail table_pessimistic:fail table_one_sided:fail table_unparsed:fail \
                 table_missing:fail
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))))

handoff-selftest: handoff-selftest-inputs
	@$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -j$(HANDOFF_JOBS) \
	  $(foreach case,$(HANDOFF_CASES),$(HANDOFF_SELFTEST)/$(word 1,$(subst :, ,$(case))).result)
	@missing=""; \
	for case in $(foreach case,$(HANDOFF_CASES),$(word 1,$(subst :, ,$(case)))); do \
	  [ -f $(HANDOFF_SELFTEST)/$$case.result ] || missing="$$missing $$case"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff-selftest: FAIL in$$missing"; exit 1; fi; \
	echo "handoff-selftest: PASS, every case ended as it should"
