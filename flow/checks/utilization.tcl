# ============================================================================
# utilization.tcl : partition utilization and top-level channel widths
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/common.tcl

# Limits and targets of the specification
set channel_limit 12.0
set targets {a2a_bucket 54.0 a2a_switch 50.0}

proc open_block {path level} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [input_file $path]
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  return $block
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# ============================================================================
# Partition utilization
# ============================================================================

# Cells, taps and macros over the core, without fill and decap. The targets
# hold at RTL freeze and check_floorplan.tcl holds the placed database to
# them, so the final figure is reported beside its target, not judged.
foreach {level path} [list a2a_bucket [setting CHECK_BUCKET_DB] a2a_switch [setting CHECK_SWITCH_DB]] {
  set block [open_block $path $level]
  set core  [$block getCoreArea]
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  if {$area <= 0.0 || $core_area <= 0.0} {
    error "$level: no cells or no core in $path"
  }
  puts [format "utilization: %-10s %.1f%% (target %.0f%% at RTL freeze), %.1f of %.1f um2, %s" \
    $level [expr {100.0 * $area / $core_area}] [dict get $targets $level] $area $core_area $path]
}

# ============================================================================
# Channels at the top
# ============================================================================

set block [open_block [setting CHECK_TOP_DB] dobelet_a2a]
set core  [$block getCoreArea]

# Partition outlines in um: x0 y0 x1 y1
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {a2a_bucket a2a_switch}} {
    set box [$inst getBBox]
    dict set outlines [$inst getName] [list [um $block [$box xMin]] [um $block [$box yMin]] \
                                            [um $block [$box xMax]] [um $block [$box yMax]]]
  }
}
if {[dict size $outlines] != 5} {
  error "[dict size $outlines] partitions placed at the top, not 5"
}
set core_box [list [um $block [$core xMin]] [um $block [$core yMin]] [um $block [$core xMax]] [um $block [$core yMax]]]

# Faces that the floorplan opens to top-level logic instead of a channel:
# the top column west of the partitions and the switch's egress zone east
# of the east bucket pair.
set open_faces {
  "u_bucket0 west" "top column"
  "u_bucket2 west" "top column"
  "u_switch west"  "top column"
  "u_bucket1 east" "egress zone"
  "u_bucket3 east" "egress zone"
}

# Face geometry: the face's coordinate, its outward sign, its span along
# the face, and the near coordinate of a box beyond it
proc face {box side} {
  lassign $box x0 y0 x1 y1
  switch $side {
    north { return [list $y1 1 $x0 $x1] }
    south { return [list $y0 -1 $x0 $x1] }
    east  { return [list $x1 1 $y0 $y1] }
    west  { return [list $x0 -1 $y0 $y1] }
  }
}
proc near_edge {box side} {
  lassign $box x0 y0 x1 y1
  return [dict get [list north $y0 south $y1 east $x0 west $x1] $side]
}
proc far_span {box side} {
  lassign $box x0 y0 x1 y1
  return [expr {$side in {north south} ? [list $x0 $x1] : [list $y0 $y1]}]
}

# Rectangle between a face and a coordinate beyond it, over a span
proc region {side span0 span1 from to} {
  set low  [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  if {$side in {north south}} {
    return [list $span0 $low $span1 $high]
  }
  return [list $low $span0 $high $span1]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set eps 1e-6
  return [expr {$ax0 < $bx1 - $eps && $bx0 < $ax1 - $eps && $ay0 < $by1 - $eps && $by0 < $ay1 - $eps}]
}

# Overlapping partitions
set names [dict keys $outlines]
foreach a $names {
  foreach b $names {
    if {[string compare $a $b] < 0 && [overlaps [dict get $outlines $a] [dict get $outlines $b]]} {
      verdict "overlap $a $b" 0 "the partitions overlap"
    }
  }
}

# A partition neighbours a face when it lies beyond the face, shares part of
# its span, and no third partition stands between them there. A face with
# no partition beyond it anywhere on its span faces the core edge.
set opposite {north south south north east west west east}
set seen     {}
set channels 0
dict for {name box} $outlines {
  foreach side {north south east west} {
    lassign [face $box $side] coordinate sign span0 span1
    set facing 0
    dict for {other other_box} $outlines {
      if {$other eq $name} {
        continue
      }
      set near  [near_edge $other_box $side]
      set width [expr {$sign * ($near - $coordinate)}]
      lassign [far_span $other_box $side] other0 other1
      set low  [expr {max($span0, $other0)}]
      set high [expr {min($span1, $other1)}]
      if {$width < 0 || $high - $low <= 1e-6} {
        continue
      }
      set between [region $side $low $high $coordinate $near]
      set blocked 0
      dict for {third third_box} $outlines {
        if {$third ni [list $name $other] && [overlaps $between $third_box]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set facing 1
      set key [lsort [list "$name $side" "$other [dict get $opposite $side]"]]
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      incr channels
      verdict "channel $name $side" [expr {$width <= $channel_limit}] \
        [format "%.3f um to %s (limit %.0f)" $width $other $channel_limit]
    }
    if {$facing} {
      continue
    }

    # Core edge
    set edge  [near_edge $core_box [dict get $opposite $side]]
    set width [expr {$sign * ($edge - $coordinate)}]
    set band  [region $side $span0 $span1 $coordinate $edge]
    set free  1
    dict for {other other_box} $outlines {
      if {$other ne $name && [overlaps $band $other_box]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    if {[dict exists $open_faces "$name $side"]} {
      puts [format "utilization: %s %s faces the %s, %.3f um to the core edge, not a channel" \
        $name $side [dict get $open_faces "$name $side"] $width]
      continue
    }
    incr channels
    verdict "channel $name $side" [expr {$width >= 0.0 && $width <= $channel_limit}] \
      [format "%.3f um to the core edge (limit %.0f)" $width $channel_limit]
  }
}
if {$channels == 0} {
  error "no channel found between the partitions"
}

finish utilization
