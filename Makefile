# ============================================================================
# Makefile : build, test and sign-off targets of Dobelet-A2A
# ============================================================================

SHELL       := /bin/bash
NUM_CORES   ?= 4
LEVELS      := a2a_bucket a2a_switch dobelet_a2a
export TMPDIR ?= /tmp

include flow/flow.mk
include flow/top.mk

.PHONY: all ci model-test vectors-check ring-loop banks handshake handshake-selftest switch-mutant-miters \
        switch-mutant-miters-selftest bench mutants early signoff

all: ci

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

model-test:
	python3 model/test_model.py

# The committed vectors must be what the generator writes.
vectors-check:
	python3 tests/cases/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------

ring-loop:
	tests/ring_loop/run.sh

banks:
	tests/banks/run.sh

# Proof of the AXI4-Lite request handshake, the reason for the top's
# two-cycle request paths, and its check against broken copies
handshake:
	tests/handshake/run.sh $(BUILD_DIR)/handshake

handshake-selftest:
	tests/handshake/selftest.sh $(BUILD_DIR)/handshake_selftest

# Miters of the switch against its surviving mutants, with the shortest
# input sequence to a difference; about 18 minutes at three jobs, outside CI
switch-mutant-miters:
	tests/cases/switch_mutants/run.sh $(BUILD_DIR)/switch_mutants

switch-mutant-miters-selftest:
	tests/cases/switch_mutants/selftest.sh $(BUILD_DIR)/switch_mutants_selftest

# ----------------------------------------------------------------------------
# Sign-off command, by level
# ----------------------------------------------------------------------------

bench: $(addprefix bench-,$(LEVELS))
mutants: $(addprefix mutants-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff-bench/$*

mutants-%:
	signoff run signoff/$*.toml --only mutants --out build/signoff-mutants/$*

coverage: $(addprefix coverage-,$(LEVELS))

coverage-%:
	signoff run signoff/$*.toml --only coverage --out build/signoff-coverage/$*

early-a2a_bucket: bucket-place
	signoff run signoff/a2a_bucket.toml --early build/a2a_bucket/results/asap7/a2a_bucket/base/3_place.odb --out build/signoff-early/a2a_bucket

early-a2a_switch: switch-synth
	signoff run signoff/a2a_switch.toml --early build/a2a_switch/results/asap7/a2a_switch/base/1_2_yosys.v --out build/signoff-early/a2a_switch

early-dobelet_a2a: top-synth
	signoff run signoff/dobelet_a2a.toml --early build/dobelet_a2a/results/asap7/dobelet_a2a/base/1_2_yosys.v --out build/signoff-early/dobelet_a2a

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test vectors-check ring-loop banks handshake handshake-selftest verdicts-selftest bench mutants coverage early bucket-check

# ----------------------------------------------------------------------------
# Own checks of the layouts and netlists
# ----------------------------------------------------------------------------

include flow/checks.mk
include tests/netlist.mk

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS and judged, partitions first, because the
# top's run checks that each partition passed at its own level. A failing
# level doesn't stop the others; the verdict comes at the end. The runs
# write their figures to runs/signoff.csv, which is then committed.
SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_FLAGS ?= --record
VERDICTS      := $(BUILD_DIR)/verdicts
OWN_CHECKS    := scan-shift reset-x netlist-bist flat-timing clock-tree sram-paths utilization vt-share hold-buffers

.PHONY: signoff-a2a_bucket signoff-a2a_switch signoff-dobelet_a2a own-checks handoff

signoff-a2a_bucket: bucket-gds
	@mkdir -p $(VERDICTS)
	signoff run signoff/a2a_bucket.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > $(VERDICTS)/a2a_bucket

signoff-a2a_switch: switch-gds
	@mkdir -p $(VERDICTS)
	signoff run signoff/a2a_switch.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > $(VERDICTS)/a2a_switch

signoff-dobelet_a2a: top-gds signoff-a2a_bucket signoff-a2a_switch
	@mkdir -p $(VERDICTS)
	signoff run signoff/dobelet_a2a.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > $(VERDICTS)/dobelet_a2a

own-checks: signoff-dobelet_a2a
	@mkdir -p $(VERDICTS)
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check; echo $$? > $(VERDICTS)/$$check; \
	done

# The views read the sign-off runs, so they come after them, and the
# boundary-model comparison reads the views. The last line says whether the
# block is signed off: every level SIGNOFF PASS by its own report and every
# own check passed. make exits 0 only then.
SIGNOFF_CHECKS := $(OWN_CHECKS) handoff boundary-models

signoff: own-checks
	@$(MAKE) --no-print-directory handoff; echo $$? > $(VERDICTS)/handoff
	@$(MAKE) --no-print-directory boundary-models; echo $$? > $(VERDICTS)/boundary-models
	@python3 flow/scripts/verdicts.py $(VERDICTS) $(BUILD_DIR)/signoff --levels $(LEVELS) --checks $(SIGNOFF_CHECKS)

# The verdict line on made-up runs: one of each outcome that must not read
# as signed off, and one that must
VERDICTS_SELFTEST := $(BUILD_DIR)/verdicts_selftest

.PHONY: verdicts-selftest
verdicts-selftest:
	@rm -rf $(VERDICTS_SELFTEST) && mkdir -p $(VERDICTS_SELFTEST)
	@cd $(VERDICTS_SELFTEST) && for case in pass open fail_report missing_report stale check_failed; do \
	  mkdir -p $$case/verdicts $$case/signoff/a2a_bucket $$case/signoff/a2a_switch; \
	  echo 0 > $$case/verdicts/a2a_bucket; echo 0 > $$case/verdicts/a2a_switch; echo 0 > $$case/verdicts/flat-timing; \
	  echo '{"verdict": "PASS"}' > $$case/signoff/a2a_bucket/report.json; \
	  echo '{"verdict": "PASS"}' > $$case/signoff/a2a_switch/report.json; \
	done; \
	echo '{"verdict": "OPEN"}' > open/signoff/a2a_switch/report.json; \
	echo '{"verdict": "FAIL"}' > fail_report/signoff/a2a_switch/report.json; \
	rm missing_report/signoff/a2a_switch/report.json; \
	echo 1 > stale/verdicts/a2a_switch; \
	echo 2 > check_failed/verdicts/flat-timing
	@failed=""; \
	for case in pass:0:'is signed off' open:1:'a2a_switch OPEN' fail_report:1:'a2a_switch FAIL' \
	            missing_report:1:'a2a_switch FAIL' stale:1:'a2a_switch FAIL' check_failed:1:'flat-timing failed'; do \
	  name=$${case%%:*}; rest=$${case#*:}; status=$${rest%%:*}; line=$${rest#*:}; \
	  python3 flow/scripts/verdicts.py $(VERDICTS_SELFTEST)/$$name/verdicts $(VERDICTS_SELFTEST)/$$name/signoff \
	    --levels a2a_bucket a2a_switch --checks flat-timing > $(VERDICTS_SELFTEST)/$$name.log 2>&1; code=$$?; \
	  if [ $$code = $$status ] && tail -n 1 $(VERDICTS_SELFTEST)/$$name.log | grep -q "$$line"; then \
	    echo "verdicts $$name: exit $$code as it should: $$(tail -n 1 $(VERDICTS_SELFTEST)/$$name.log)"; \
	  else \
	    echo "verdicts $$name: exit $$code, but $$status with '$$line' was due"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "verdicts-selftest: FAIL in$$failed"; exit 1; fi; \
	echo "verdicts-selftest: PASS, every case ended as it should"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, DEF, LEF, Liberty per corner and mode, netlists, SPEF and SDC of every
# level, from the final databases and the sign-off runs that judged them.
include flow/handoff/views.mk

# Partition budgets, pin orders, BIST and scan maps, written into doc/handoff/
# from the final databases and netlists
.PHONY: handoff-tables handoff-tables-selftest
handoff-tables:
	flow/handoff/tables.sh

handoff-tables-selftest:
	flow/handoff/selftest.sh

# Routed pictures of each level and of the merged block
include flow/pictures.mk

# ----------------------------------------------------------------------------
# Outline and scan maps at RTL freeze
# ----------------------------------------------------------------------------

.PHONY: outline scan-maps

# Measured cell areas of the final databases and the outline at the
# specification's utilization; it builds nothing.
outline:
	python3 flow/scripts/outline_report.py $(BUILD_DIR)

# The scan map of each level's final database, traced by
# flow/scripts/scan_trace.tcl into doc/scan/ with a line that names its
# source. It builds nothing, so that a copy never starts a placement.
scan-maps:
	@mkdir -p doc/scan
	@for level in $(LEVELS); do \
	  database=$(BUILD_DIR)/$$level/results/asap7/$$level/base/6_final.odb; \
	  test -s $$database || { echo "no final database of $$level"; exit 1; }; \
	  { echo "# $$level scan chains, traced from its final database by flow/scripts/scan_trace.tcl (make scan-maps)"; \
	    TRACE_DATABASE=$$database openroad -exit -no_splash -no_init flow/scripts/scan_trace.tcl 2>&1 | \
	      grep -E '^(chain|[0-9]+ )'; } > doc/scan/$$level.rpt || exit 1; \
	done
