# ============================================================================
# top_image.tcl : picture of the placed top level
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

# The standard cells are far below a pixel at this width, so the placement
# density map shows where the top logic stands.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(WORK_HOME)/top_placed.png
