# ============================================================================
# pictures.mk : layout pictures of the final GDS
# ============================================================================

PICTURE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PICTURE_SCRIPT := $(PICTURE_ROOT)/flow/scripts/layout_picture.py
PICTURE_PYTHON ?= $(PYTHON_EXE)
PICTURE_DOC    := $(PICTURE_ROOT)/doc

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The GDS files are read as they stand. No rule here names them as a
# prerequisite, because that would let the flow rebuild them.
PICTURE_BUCKET_GDS := $(PICTURE_ROOT)/build/a2a_bucket/results/asap7/a2a_bucket/base/6_final.gds
PICTURE_SWITCH_GDS := $(PICTURE_ROOT)/build/a2a_switch/results/asap7/a2a_switch/base/6_final.gds
PICTURE_TOP_GDS    := $(PICTURE_ROOT)/build/dobelet_a2a/results/asap7/dobelet_a2a/base/6_final.gds

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# BOUNDARY is the outline of every standard cell, fill included, so it marks
# the rows. The macros have no layout in the kit and show as the gaps between
# the rows, with the wires and straps above them.
PICTURE_BUCKET_LAYERS := BOUNDARY M2 M3 M4 M5 M6
PICTURE_TOP_LAYERS    := BOUNDARY M2 M3 M4 M5 M6 M7
PICTURE_README_LAYERS := M5 M6 BOUNDARY

# At this width each of the switch's M2, M3, M4 and M6 fills the whole strip,
# so only its M5 is drawn over the rows.
PICTURE_SWITCH_LAYERS := BOUNDARY M5

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURE_RUN = FLOW_HOME=$(FLOW_HOME) $(PICTURE_PYTHON) $(PICTURE_SCRIPT)

.PHONY: pictures

pictures:
	@test -n "$(PICTURE_PYTHON)" || { echo "pictures: PYTHON_EXE is not set"; exit 1; }
	@for gds in $(PICTURE_BUCKET_GDS) $(PICTURE_SWITCH_GDS) $(PICTURE_TOP_GDS); do \
	  test -f $$gds || { echo "pictures: no GDS at $$gds"; exit 1; }; \
	done
	$(PICTURE_RUN) $(PICTURE_BUCKET_GDS) $(PICTURE_DOC)/layout_bucket.png  800 $(PICTURE_BUCKET_LAYERS)
	$(PICTURE_RUN) $(PICTURE_SWITCH_GDS) $(PICTURE_DOC)/layout_switch.png 1400 $(PICTURE_SWITCH_LAYERS)
	$(PICTURE_RUN) $(PICTURE_TOP_GDS)    $(PICTURE_DOC)/layout_block.png  1000 $(PICTURE_TOP_LAYERS)
	$(PICTURE_RUN) $(PICTURE_TOP_GDS)    $(PICTURE_DOC)/readme_block.png   600 $(PICTURE_README_LAYERS)

# ----------------------------------------------------------------------------
# IR drop map
# ----------------------------------------------------------------------------

# The top's static VDD drop from its sign-off run, each partition in the
# colour of its own point and the top's cells as dots
IR_VOLTAGES := $(PICTURE_ROOT)/build/signoff/dobelet_a2a/ir/VDD.voltage.csv
IR_BOXES    := $(PICTURE_ROOT)/build/pictures/partition_boxes.txt

.PHONY: ir-map
ir-map:
	@test -s $(IR_VOLTAGES) || { echo "ir-map: no voltages at $(IR_VOLTAGES)"; exit 1; }
	@test -s $(PICTURE_TOP_GDS) || { echo "ir-map: no top GDS"; exit 1; }
	@mkdir -p $(dir $(IR_BOXES))
	BOXES_DATABASE=$(PICTURE_ROOT)/build/dobelet_a2a/results/asap7/dobelet_a2a/base/6_final.odb BOXES_FILE=$(IR_BOXES) \
	  openroad -no_splash -no_init -exit $(PICTURE_ROOT)/flow/scripts/partition_boxes.tcl
	python3 $(PICTURE_ROOT)/flow/scripts/ir_map.py $(IR_VOLTAGES) 0.7 $(IR_BOXES) $(PICTURE_DOC)/ir_map.png 500

# Floorplan figure of the specification, from the routed top level
.PHONY: floorplan-figure
floorplan-figure:
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PICTURE_ROOT)/flow/scripts/floorplan_figure.tcl
