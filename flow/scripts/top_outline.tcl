# ============================================================================
# top_outline.tcl : top die around the partitions and column
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Partition outlines
proc outline {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "No view of $name."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [outline $db a2a_bucket] bucket_width bucket_height
lassign [outline $db a2a_switch] switch_width switch_height

# Top logic area
# Each scan flop is 0.27 um wider than the flop it replaces, at every drive.
set cell_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match DFFHQNx* [$master getName]]} {
    incr flop_count
  }
}
set placed_area [expr {($cell_area + $flop_count * 0.270 * 0.270) * $::env(PLACE_GROWTH)}]

# Grids
# Partitions start on 0.432 um in x, the common multiple of the 0.054 um site
# and the 0.048 um M5 pitch, and on 2.16 um in y, the common multiple of the
# 0.27 um row and the 0.048 um M4 pitch, so their pins sit on top tracks.
set x_grid 0.432
set y_grid 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Rows, south to north
# Snapping keeps each channel within half a grid step of CHANNEL.
set inset         $::env(CORE_INSET)
set band          $::env(PORT_BAND)
set channel       $::env(CHANNEL)
set south_y       $band
set switch_y      [snap [expr {$south_y + $bucket_height + $channel}] $y_grid]
set north_y       [snap [expr {$switch_y + $switch_height + $channel}] $y_grid]
set die_height    [snap_up [expr {$north_y + $bucket_height + $band}] $y_grid]
set core_height   [expr {$die_height - 2 * $inset}]
foreach width [list [expr {$switch_y - $south_y - $bucket_height}] [expr {$north_y - $switch_y - $switch_height}]] {
  if {$width > 12.0} {
    utl::error FLW 962 "A channel of [format %.2f $width] um is wider than the 12 um limit."
  }
}

# Columns, west to east
# The top column takes the top logic at UTILIZATION over the core's height.
set column_width  [expr {$placed_area / ($::env(UTILIZATION) / 100.0) / $core_height}]
set west_x        [snap_up [expr {$inset + $column_width}] $x_grid]
set east_x        [expr {$west_x + $::env(BUCKET_PITCH)}]
set die_width     [snap_up [expr {$west_x + $switch_width + $band}] $x_grid]
if {$east_x + $bucket_width > $west_x + $switch_width} {
  utl::error FLW 961 "The east buckets reach past the switch strip."
}

# Outline
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]

# Partition places
# top_partitions.tcl places them once the floorplan exists. The south row is
# mirrored about x, so its switch-facing edge is its north edge.
set ::partition_places [dict create \
  u_bucket0 [list $west_x $north_y  R0] \
  u_bucket1 [list $east_x $north_y  R0] \
  u_switch  [list $west_x $switch_y R0] \
  u_bucket2 [list $west_x $south_y  MX] \
  u_bucket3 [list $east_x $south_y  MX]]

puts [format "top_outline: top cells %.1f um2 (%d flops), placed estimate %.1f um2" $cell_area $flop_count $placed_area]
puts [format "top_outline: column %.3f um, channels %.3f and %.3f um" [expr {$west_x - $inset}] \
  [expr {$switch_y - $south_y - $bucket_height}] [expr {$north_y - $switch_y - $switch_height}]]
puts [format "top_outline: die %.3f x %.3f um" $die_width $die_height]
