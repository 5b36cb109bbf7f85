# ============================================================================
# place_repair.tcl : setup repair of the placed scan netlist
# ============================================================================

# ORFS repairs setup only after the clock tree. It is repaired here as well,
# ahead of legalization, because the scan flops, the chains and the port
# buffers all arrive after the floorplan's own repair.
estimate_parasitics -placement
repair_timing_helper -setup
