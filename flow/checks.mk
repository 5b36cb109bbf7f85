# ============================================================================
# checks.mk : own timing and layout checks of the final levels
# ============================================================================

# Included by the Makefile after flow/flow.mk, whose FLOW_DIR, BUILD_DIR and
# FLOW_HOME it uses. Every check runs afresh and fails when it cannot run.

CHECKS_DIR    := $(FLOW_DIR)/checks
CHECKS_OUT    := $(BUILD_DIR)/checks
CHECK_JOBS    ?= 2
CHECK_TIMEOUT ?= 3600
CHECK_MODES   := func bist shift

STA_RUN       := sta -no_splash -exit
OPENROAD_RUN  := openroad -no_splash -no_init -threads 1 -exit

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Netlists and SPEF come from the sign-off run of each level, databases from
# the flow. CORNER in a SPEF path stands for SS, TT or FF. A SPEF path of
# none reads no parasitics, and the figures are then marked as estimates.
CHECK_SIGNOFF_DIR           ?= $(BUILD_DIR)/signoff
export CHECK_TOP_NETLIST    ?= $(CHECK_SIGNOFF_DIR)/dobelet_a2a/layout/final.v
export CHECK_BUCKET_NETLIST ?= $(CHECK_SIGNOFF_DIR)/a2a_bucket/layout/final.v
export CHECK_SWITCH_NETLIST ?= $(CHECK_SIGNOFF_DIR)/a2a_switch/layout/final.v
export CHECK_TOP_SPEF       ?= $(CHECK_SIGNOFF_DIR)/dobelet_a2a/parasitics/CORNER.spef
export CHECK_BUCKET_SPEF    ?= $(CHECK_SIGNOFF_DIR)/a2a_bucket/parasitics/CORNER.spef
export CHECK_SWITCH_SPEF    ?= $(CHECK_SIGNOFF_DIR)/a2a_switch/parasitics/CORNER.spef
export CHECK_TOP_DB         ?= $(BUILD_DIR)/dobelet_a2a/results/asap7/dobelet_a2a/base/6_final.odb
export CHECK_BUCKET_DB      ?= $(BUILD_DIR)/a2a_bucket/results/asap7/a2a_bucket/base/6_final.odb
export CHECK_SWITCH_DB      ?= $(BUILD_DIR)/a2a_switch/results/asap7/a2a_switch/base/6_final.odb
export CHECK_TOP_SDC        ?= $(FLOW_DIR)/constraints/dobelet_a2a.sdc
export CHECK_BUCKET_SDC     ?= $(FLOW_DIR)/constraints/a2a_bucket.sdc
export CHECK_FLAT_SDC       ?= $(CHECKS_DIR)/flat.sdc
export CHECK_LIB_DIR        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
export CHECK_SEQ_DIR        := $(CHECKS_OUT)/lib

# ----------------------------------------------------------------------------
# Run-time Liberty copies
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# because of the when condition on its CLK to GCLK fall arc, and in shift,
# where test_mode holds SE, the gated registers went unclocked. The copies
# drop that one condition.
SEQ_LIBS := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,$(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CHECK_SEQ_DIR)/%.lib: $(CHECK_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	@if cmp -s $< $@.new; then echo "$<: no clock gate condition found"; rm $@.new; exit 1; fi
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session per mode and corner, named MODE_CORNER. A session's log
# ends in the script's verdict, and its exit status is kept beside it.
define session_rule
$(CHECKS_OUT)/$(1)/%.log: $(SEQ_LIBS) FORCE
	@mkdir -p $$(dir $$@)
	@echo "$(1): $$* started"
	@CHECK_MODE=$$(word 1,$$(subst _, ,$$*)) CHECK_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  CHECK_REPORT_DIR=$(CHECKS_OUT)/$(1) \
	  timeout $(CHECK_TIMEOUT) $(STA_RUN) $(CHECKS_DIR)/$(1).tcl > $$@ 2>&1; echo $$$$? > $$(basename $$@).status
endef

$(eval $(call session_rule,flat_timing))
$(eval $(call session_rule,clock_tree))

FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,SS FF,$(CHECKS_OUT)/flat_timing/$(mode)_$(corner).log))
TREE_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,SS TT FF,$(CHECKS_OUT)/clock_tree/$(mode)_$(corner).log))

# Verdict lines of each session, then the sessions that failed
define summary
	@failed=""; \
	for log in $(2); do \
	  echo "== $$(basename $$log .log)"; \
	  grep -E '^(PASS|FAIL)  ' $$log || true; \
	  tail -n 1 $$log; \
	  status=$$(cat $${log%.log}.status 2>/dev/null || echo missing); \
	  if [ "$$status" != 0 ] || ! tail -n 1 $$log | grep -q '^$(1): PASS'; then \
	    failed="$$failed $$(basename $$log .log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL in$$failed (logs in $(dir $(firstword $(2))))"; exit 1; fi; \
	echo "$(1): PASS in every session"
endef

# Single session, whose log is shown as it runs
define single_run
	@mkdir -p $(dir $(3))
	@set -o pipefail; CHECK_REPORT_DIR=$(dir $(3)) timeout $(CHECK_TIMEOUT) $(1) $(CHECKS_DIR)/$(2).tcl 2>&1 | tee $(3); \
	status=$$?; tail -n 1 $(3) | grep -q '^$(2): PASS' && [ $$status -eq 0 ]
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: flat-timing clock-tree sram-paths utilization vt-share hold-buffers checks-selftest selftest-inputs

# Setup and hold across both levels, every mode, at SS and FF
flat-timing: $(SEQ_LIBS)
	@rm -f $(CHECKS_OUT)/flat_timing/*.status
	@$(MAKE) --no-print-directory -j$(CHECK_JOBS) $(FLAT_RUNS)
	$(call summary,flat_timing,$(FLAT_RUNS))

# Insertion, skew and clock slew, every mode, at SS, TT and FF
clock-tree: $(SEQ_LIBS)
	@rm -f $(CHECKS_OUT)/clock_tree/*.status
	@$(MAKE) --no-print-directory -j$(CHECK_JOBS) $(TREE_RUNS)
	$(call summary,clock_tree,$(TREE_RUNS))

# Functional SRAM paths of the bucket partition, func at SS
sram-paths: $(SEQ_LIBS)
	$(call single_run,$(STA_RUN),sram_paths,$(CHECKS_OUT)/sram_paths/sram_paths.log)

# Partition utilization and the top's channels
utilization:
	$(call single_run,$(OPENROAD_RUN),utilization,$(CHECKS_OUT)/utilization/utilization.log)

# SLVT share at each level and over the block
vt-share:
	$(call single_run,$(OPENROAD_RUN),vt_share,$(CHECKS_OUT)/vt_share/vt_share.log)

# Hold buffers of every level by class, a report with no limit
hold-buffers:
	$(call single_run,$(OPENROAD_RUN),hold_buffers,$(CHECKS_OUT)/hold_buffers/hold_buffers.log)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each check is fed a bad copy of its real input and must fail with the
# expected line. The copies are made afresh from the inputs above.
SELFTEST := $(CHECKS_OUT)/selftest

selftest-inputs: $(SEQ_LIBS)
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	SELFTEST_DIR=$(SELFTEST) $(STA_RUN) $(CHECKS_DIR)/selftest_netlist.tcl > $(SELFTEST)/netlist.log 2>&1 \
	  || { cat $(SELFTEST)/netlist.log; exit 1; }
	SELFTEST_DIR=$(SELFTEST) $(OPENROAD_RUN) $(CHECKS_DIR)/selftest_database.tcl > $(SELFTEST)/database.log 2>&1 \
	  || { cat $(SELFTEST)/database.log; exit 1; }
	@printf 'set_max_transition -clock_path 20 [get_clocks clk]\n' > $(SELFTEST)/clock_slew.sdc
	@sed '/get_ports aclken/d' $(CHECK_TOP_SDC) > $(SELFTEST)/top_unconstrained.sdc
	@if cmp -s $(CHECK_TOP_SDC) $(SELFTEST)/top_unconstrained.sdc; then echo "$(CHECK_TOP_SDC): no aclken input delay found"; exit 1; fi

# $(1) case, $(2) tool, $(3) script, $(4) input overrides, $(5) expected line
define selftest_case
$(SELFTEST)/$(1).result:
	@rm -f $$@
	@if env $(4) CHECK_REPORT_DIR=$(SELFTEST)/$(1) timeout $(CHECK_TIMEOUT) $(2) $(CHECKS_DIR)/$(3).tcl > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "$(1): $(3) passed a bad input"; \
	elif grep -q -E '$(5)' $(SELFTEST)/$(1).log; then \
	  echo "$(1): $(3) failed as it should: $$$$(grep -m 1 -E '$(5)' $(SELFTEST)/$(1).log | cut -c 1-160)" | tee $$@; \
	else \
	  echo "$(1): $(3) failed, but without the expected line, see $(SELFTEST)/$(1).log"; \
	fi
endef

# Bad inputs and the line each check must then print
SESSION_SS := CHECK_MODE=func CHECK_CORNER=SS
SHIFT_SS   := CHECK_MODE=shift CHECK_CORNER=SS

$(eval $(call selftest_case,flat_missing_spef,$(STA_RUN),flat_timing,$(SESSION_SS) CHECK_SWITCH_SPEF=$(SELFTEST)/missing/CORNER.spef,missing/SS.spef is missing))
$(eval $(call selftest_case,flat_sram_path,$(STA_RUN),flat_timing,$(SESSION_SS) CHECK_BUCKET_NETLIST=$(SELFTEST)/bucket_sram_path.v,u_macro/addr_in\[0\] \(fakeram_256x64\) .*\(VIOLATED\)))
$(eval $(call selftest_case,flat_unconstrained,$(STA_RUN),flat_timing,$(SHIFT_SS) CHECK_TOP_SDC=$(SELFTEST)/top_unconstrained.sdc,^FAIL +constrained +1 unconstrained endpoint \([^ ]*\). 1 endpoint bound by a path delay alone \(rst._DFF_P_/D\)))
$(eval $(call selftest_case,clock_sram_clock,$(STA_RUN),clock_tree,$(SESSION_SS) CHECK_BUCKET_NETLIST=$(SELFTEST)/bucket_sram_clock.v,^FAIL +insertion clk func SS .* at u_bucket[0-3]/.*u_macro/clk))
$(eval $(call selftest_case,clock_slew,$(STA_RUN),clock_tree,$(SESSION_SS) CHECK_FLAT_SDC="$(CHECK_FLAT_SDC) $(SELFTEST)/clock_slew.sdc",^FAIL +clock_slew func SS))
$(eval $(call selftest_case,sram_path,$(STA_RUN),sram_paths,CHECK_BUCKET_NETLIST=$(SELFTEST)/bucket_sram_path.v,^FAIL +in .*u_macro .*addr_in\[0\]))
$(eval $(call selftest_case,channel_moved,$(OPENROAD_RUN),utilization,CHECK_TOP_DB=$(SELFTEST)/top_moved.odb,^FAIL +channel u_bucket0 east))
$(eval $(call selftest_case,vt_slvt,$(OPENROAD_RUN),vt_share,CHECK_SWITCH_DB=$(SELFTEST)/switch_slvt.odb,^FAIL +a2a_switch))
$(eval $(call selftest_case,hold_missing,$(OPENROAD_RUN),hold_buffers,CHECK_BUCKET_DB=$(SELFTEST)/missing/6_final.odb,^FAIL +a2a_bucket +database .*missing/6_final.odb is missing))
$(eval $(call selftest_case,hold_floating,$(OPENROAD_RUN),hold_buffers,CHECK_BUCKET_DB=$(SELFTEST)/bucket_floating.odb,^FAIL +a2a_bucket +[0-9]+ hold buffers? not classified .hold[0-9]+ .undriven))

SELFTEST_CASES := flat_missing_spef flat_sram_path flat_unconstrained clock_sram_clock clock_slew sram_path channel_moved vt_slvt \
                  hold_missing hold_floating

checks-selftest: selftest-inputs
	@$(MAKE) --no-print-directory -j$(CHECK_JOBS) $(foreach case,$(SELFTEST_CASES),$(SELFTEST)/$(case).result)
	@missing=""; \
	for case in $(SELFTEST_CASES); do [ -f $(SELFTEST)/$$case.result ] || missing="$$missing $$case"; done; \
	if [ -n "$$missing" ]; then echo "checks-selftest: FAIL, a check did not fail as it should in$$missing"; exit 1; fi; \
	echo "checks-selftest: PASS, every check failed on its bad input"
