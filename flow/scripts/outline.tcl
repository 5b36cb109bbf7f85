# ============================================================================
# outline.tcl : die and core outline from the synthesized area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQNx* [$master getName]]} {
    incr flop_count
  }
}

# Placed area
# Each scan flop is 0.27 um wider than the flop it replaces, at every drive.
set scan_growth [expr {$flop_count * 0.270 * 0.270}]
set placed_area [expr {($cell_area + $scan_growth) * $::env(PLACE_GROWTH)}]
set core_area   [expr {($placed_area + $macro_area) / ($::env(UTILIZATION) / 100.0)}]

# Core height
set row_height  0.270
set core_width  $::env(CORE_WIDTH)
set core_height [expr {$core_area / $core_width}]

# Strip height for the long nets
# Those nets may take LONG_NET_SHARE of the M4 and M6 tracks that remain after
# the M6 straps (2 x 0.384 um in 5.4 um) and the router's 0.25 adjustment.
if {[info exists ::env(LONG_NETS)]} {
  set tech        [ord::get_db_tech]
  set m4_per_um   [expr {double($dbu) / [[$tech findLayer M4] getPitch]}]
  set m6_per_um   [expr {double($dbu) / [[$tech findLayer M6] getPitch]}]
  set usable      [expr {($m4_per_um + $m6_per_um * (1.0 - 2 * 0.384 / 5.4)) * 0.75}]
  set track_limit [expr {$::env(LONG_NETS) / $::env(LONG_NET_SHARE) / $usable}]
  puts "outline: $::env(LONG_NETS) long nets need a core height of [format %.2f $track_limit] um"
  if {$track_limit > $core_height} {
    utl::warn FLW 901 "Tracks set the strip height, so utilization falls below $::env(UTILIZATION)%."
    set core_height $track_limit
  }
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Outline
set inset      $::env(CORE_INSET)
set die_width  [expr {$core_width + 2 * $inset}]
set die_height [expr {$core_height + 2 * $inset}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset [expr {$inset + $core_width}] [expr {$inset + $core_height}]]

puts [format "outline: cells %.1f um2 (%d flops), placed estimate %.1f um2, macros %.1f um2" $cell_area $flop_count $placed_area $macro_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
