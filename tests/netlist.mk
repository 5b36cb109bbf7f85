# ============================================================================
# netlist.mk : scan shift, four-state reset and netlist BIST runs
# ============================================================================

# Included by the Makefile after flow/flow.mk, whose BUILD_DIR and
# NUM_CORES it uses.

NETSIM_DIR   := $(BUILD_DIR)/netsim
NETSIM_CELLS := $(NETSIM_DIR)/cells/asap7_cells.v
NETSIM_JOBS  ?= $(NUM_CORES)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The runs read the routed netlists. NETSIM_STAGE = 3_place writes netlists
# from the placed databases instead, for runs before routing.
NETSIM_STAGE ?= 6_final

ifeq ($(NETSIM_STAGE),6_final)
netsim_netlist = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base/6_final.v
else
netsim_netlist = $(NETSIM_DIR)/$(NETSIM_STAGE)/$(1).v
endif

netsim_map = $(BUILD_DIR)/$(1)/reports/asap7/$(1)/base/scan_map.rpt

NETSIM_TOP    := $(call netsim_netlist,dobelet_a2a)
NETSIM_BUCKET := $(call netsim_netlist,a2a_bucket)
NETSIM_SWITCH := $(call netsim_netlist,a2a_switch)
NETSIM_ALL    := --netlist $(NETSIM_TOP) --netlist $(NETSIM_BUCKET) --netlist $(NETSIM_SWITCH)

.PHONY: netsim-cells netsim-netlists scan-shift reset-x reset-x-rtl reset-x-netlist netlist-bist netlist-selftest

netsim-cells: $(NETSIM_CELLS)

$(NETSIM_CELLS): tests/scan/cell_models.sh
	tests/scan/cell_models.sh $@

# Written again on every run, and never through the flow's own targets, so
# that a netlist run starts no placement
netsim-netlists:
ifneq ($(NETSIM_STAGE),6_final)
	@mkdir -p $(NETSIM_DIR)/$(NETSIM_STAGE)
	@for level in a2a_bucket a2a_switch dobelet_a2a; do \
	  DATABASE=$(BUILD_DIR)/$$level/results/asap7/$$level/base/$(NETSIM_STAGE).odb \
	  NETLIST=$(NETSIM_DIR)/$(NETSIM_STAGE)/$$level.v \
	  openroad -exit -no_init -threads $(NETSIM_JOBS) tests/scan/placed_netlist.tcl \
	    > $(NETSIM_DIR)/$(NETSIM_STAGE)_$$level.log 2>&1 || { echo "no netlist of $$level, see $(NETSIM_DIR)/$(NETSIM_STAGE)_$$level.log"; exit 1; }; \
	done
endif

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Every level runs, and the target fails when any of them fails
scan-shift: $(NETSIM_CELLS) netsim-netlists
	@status=0; \
	tests/scan/scan_shift.py a2a_bucket --netlist $(NETSIM_BUCKET) --cells $(NETSIM_CELLS) \
	  --jobs $(NETSIM_JOBS) || status=1; \
	tests/scan/scan_shift.py a2a_switch --netlist $(NETSIM_SWITCH) --cells $(NETSIM_CELLS) \
	  --jobs $(NETSIM_JOBS) || status=1; \
	tests/scan/scan_shift.py dobelet_a2a $(NETSIM_ALL) --cells $(NETSIM_CELLS) \
	  --jobs $(NETSIM_JOBS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	tests/reset_x/reset_x.py rtl

reset-x-netlist: netsim-netlists
	tests/reset_x/reset_x.py netlist $(NETSIM_ALL)

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------

netlist-bist: $(NETSIM_CELLS) netsim-netlists
	tests/netlist_bist/netlist_bist.py $(NETSIM_ALL) --cells $(NETSIM_CELLS) --jobs $(NETSIM_JOBS)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each own check must fail on a broken input. The target passes only when
# every case failed as it should.
netlist-selftest: $(NETSIM_CELLS) netsim-netlists
	@status=0; \
	tests/scan/selftest.sh $(NETSIM_BUCKET) $(call netsim_map,a2a_bucket) || status=1; \
	tests/reset_x/selftest.sh $(NETSIM_TOP) $(NETSIM_BUCKET) $(NETSIM_SWITCH) || status=1; \
	tests/netlist_bist/selftest.sh $(NETSIM_TOP) $(NETSIM_BUCKET) $(NETSIM_SWITCH) || status=1; \
	exit $$status
