# ============================================================================
# Makefile : build, test and sign-off targets of Dobelet-A2A
# ============================================================================

SHELL       := /bin/bash
NUM_CORES   ?= 4
LEVELS      := a2a_bucket a2a_switch dobelet_a2a
export TMPDIR ?= /tmp

include flow/flow.mk
include flow/top.mk

.PHONY: all ci model-test vectors-check ring-loop banks bench mutants early signoff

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

early-a2a_bucket: bucket-place
	signoff run signoff/a2a_bucket.toml --early build/a2a_bucket/results/asap7/a2a_bucket/base/3_place.odb --out build/signoff-early/a2a_bucket

early-a2a_switch: switch-synth
	signoff run signoff/a2a_switch.toml --early build/a2a_switch/results/asap7/a2a_switch/base/1_2_yosys.v --out build/signoff-early/a2a_switch

early-dobelet_a2a: top-synth
	signoff run signoff/dobelet_a2a.toml --early build/dobelet_a2a/results/asap7/dobelet_a2a/base/1_2_yosys.v --out build/signoff-early/dobelet_a2a

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test vectors-check ring-loop banks bench mutants early bucket-check
