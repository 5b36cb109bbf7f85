# ============================================================================
# partition_boxes.tcl : partition outlines of the top, in um
# ============================================================================

read_db $::env(BOXES_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count 0
set out   [open $::env(BOXES_FILE) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    incr count
  }
}
close $out
if {$count == 0} {
  error "partition_boxes: no partition in $::env(BOXES_DATABASE)"
}
