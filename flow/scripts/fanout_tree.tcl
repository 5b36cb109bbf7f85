# ============================================================================
# fanout_tree.tcl : planned buffer trees for test_mode and scan_en
# ============================================================================

# test_mode is held by case analysis in every mode, so the flow never repairs
# its net, and scan_en switches only in shift. Both get a tree planned from
# their loads' positions: the loads are split in two or four by the medians
# of the longer side until a group has at most TREE_FANOUT loads within
# TREE_SPAN um, and each group is driven by a buffer at its centroid, with
# repeaters every TREE_EDGE um on the way to it.
set ::tree_master [[ord::get_db] findMaster $::env(TREE_BUFFER)]
set ::tree_fanout $::env(TREE_FANOUT)
set ::tree_span   [expr {$::env(TREE_SPAN) * [$block getDbUnitsPerMicron]}]
set ::tree_edge   [expr {$::env(TREE_EDGE) * [$block getDbUnitsPerMicron]}]
set ::tree_index 0

# ----------------------------------------------------------------------------
# Paths around macros
# ----------------------------------------------------------------------------

# A straight repeater path across a macro or a partition put repeaters inside
# it, and legalization then moved them out far from the path: at the top a
# test_mode repeater north of the switch drove a pin south of it at 448 ps.
# Where the path (x first, then y) would cross a macro, it follows a
# shortest path on a grid of PATH_GRID um over the free area instead, and a
# point that lies inside a macro moves to the nearest free grid point.
set ::path_grid [expr {round([expr {[info exists ::env(PATH_GRID)] ? $::env(PATH_GRID) : 2.16}] * [$block getDbUnitsPerMicron])}]
set ::path_die  [$block getDieArea]
set ::path_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::path_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc path_blocked {x y} {
  foreach box $::path_obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Whether the x-first L path from (x0, y0) to (x1, y1) crosses a macro
proc path_crosses {x0 y0 x1 y1} {
  foreach box $::path_obstacles {
    lassign $box bx0 by0 bx1 by1
    # Horizontal leg at y0 from x0 to x1
    if {$y0 > $by0 && $y0 < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} {
      return 1
    }
    # Vertical leg at x1 from y0 to y1
    if {$x1 > $bx0 && $x1 < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
      return 1
    }
  }
  return 0
}

proc grid_cell {x y} {
  set g $::path_grid
  return [list [expr {int(($x - [$::path_die xMin]) / $g)}] [expr {int(($y - [$::path_die yMin]) / $g)}]]
}

proc grid_point {i j} {
  set g $::path_grid
  return [list [expr {[$::path_die xMin] + $i * $g + $g / 2}] [expr {[$::path_die yMin] + $j * $g + $g / 2}]]
}

proc grid_inside {i j} {
  set columns [expr {([$::path_die xMax] - [$::path_die xMin]) / $::path_grid}]
  set rows    [expr {([$::path_die yMax] - [$::path_die yMin]) / $::path_grid}]
  return [expr {$i >= 0 && $j >= 0 && $i < $columns && $j < $rows}]
}

proc grid_free {i j} {
  return [expr {[grid_inside $i $j] && ![path_blocked {*}[grid_point $i $j]]}]
}

# Breadth-first search over the free grid cells. With a goal cell it returns
# the cells from start to goal; without one, the nearest free cell.
proc grid_search {start {goal ""}} {
  set queue [list $start]
  set from($start) ""
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    lassign $cell i j
    if {$goal eq "" && [grid_free $i $j]} {
      return [list $cell]
    }
    if {$goal ne "" && $cell eq $goal} {
      set path {}
      while {$cell ne ""} {
        set path [linsert $path 0 $cell]
        set cell $from($cell)
      }
      return $path
    }
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next [list [expr {$i + $di}] [expr {$j + $dj}]]
      if {[info exists from($next)]} {
        continue
      }
      lassign $next ni nj
      # Toward a goal only free cells are crossed (the goal's own cell is
      # free, as ends are moved off macros first)
      if {$goal ne "" && ![grid_free $ni $nj]} {
        continue
      }
      if {$goal eq "" && ![grid_inside $ni $nj]} {
        continue
      }
      set from($next) $cell
      lappend queue $next
    }
  }
  return {}
}

# The grid cell of a point, or the nearest free one
proc free_cell {point} {
  set cell [grid_cell {*}$point]
  if {[grid_free {*}$cell]} {
    return $cell
  }
  set found [grid_search $cell]
  if {![llength $found]} {
    utl::error FLW 949 "No free grid cell near $point."
  }
  return [lindex $found 0]
}

# A point inside a macro moves to the nearest free grid point.
proc free_point {point} {
  lassign $point x y
  if {![path_blocked $x $y]} {
    return $point
  }
  set cell [grid_search [grid_cell $x $y]]
  if {![llength $cell]} {
    utl::error FLW 945 "No free point near $point."
  }
  return [grid_point {*}[lindex $cell 0]]
}

# Repeater points every step along the path from one point to another, the
# end itself left out.
proc path_points {from to step} {
  lassign $from x y
  lassign $to to_x to_y
  set points {}
  if {![path_crosses $x $y $to_x $to_y]} {
    while {abs($to_x - $x) + abs($to_y - $y) > $step} {
      set left $step
      set move [expr {min($left, abs($to_x - $x))}]
      set x    [expr {$x + ($to_x > $x ? $move : -$move)}]
      set left [expr {$left - $move}]
      set move [expr {min($left, abs($to_y - $y))}]
      set y    [expr {$y + ($to_y > $y ? $move : -$move)}]
      lappend points [list $x $y]
    }
    return $points
  }
  set cells [grid_search [free_cell $from] [free_cell $to]]
  if {![llength $cells]} {
    utl::error FLW 946 "No free path from $from to $to."
  }
  set walked 0
  set previous [grid_point {*}[lindex $cells 0]]
  foreach cell [lrange $cells 1 end-1] {
    set point [grid_point {*}$cell]
    incr walked [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    if {$walked >= $step} {
      lappend points $point
      set walked 0
    }
    set previous $point
  }
  return $points
}

proc load_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_box {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [load_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc halves {loads} {
  lassign [load_box $loads] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [load_point $iterm] $axis] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc plan_tree {block net loads from} {
  lassign [load_box $loads] x0 y0 x1 y1
  if {[llength $loads] <= $::tree_fanout && ($x1 - $x0) + ($y1 - $y0) <= $::tree_span} {
    foreach iterm $loads {
      $iterm connect $net
    }
    return
  }
  # Two groups where two buffers can take the loads, else four
  set groups [halves $loads]
  if {[llength $loads] > 2 * $::tree_fanout} {
    set groups [concat {*}[lmap half $groups {halves $half}]]
  }
  foreach group $groups {
    if {![llength $group]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [load_point $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [free_point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]

    # Repeaters every TREE_EDGE um on the way from the driver
    set source $net
    foreach point [path_points $from $centre $::tree_edge] {
      set source [tree_buffer $block $source $point]
    }
    plan_tree $block [tree_buffer $block $source $centre] $group $centre
  }
}

proc tree_buffer {block input point} {
  while {[$block findInst "fanout_tree_$::tree_index"] ne "NULL"} {
    incr ::tree_index
  }
  set name   "fanout_tree_$::tree_index"
  set buffer [odb::dbInst_create $block $::tree_master $name]
  $buffer setLocation {*}[lmap value $point {expr {int($value)}}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  incr ::tree_index
  incr ::tree_created
  return $output
}

# ----------------------------------------------------------------------------
# Partition run copies
# ----------------------------------------------------------------------------

# Each partition's run pin has a register of its own (a copy of the core
# reset synchronizer's last stage) with the test-mode select behind it. The
# placer left such a driver where the synchronizer stands, a die's width
# from some pins, so the register and the cells between it and the pin move
# beside the pin. The walk goes back from the pin through cells that drive
# nothing else, and stops after the register.
proc reaches_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return 1
    }
    if {$depth > 1} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reaches_register [$input getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

if {[env_var_equals PLACE_RUN_COPIES 1]} {
  set moved 0
  set run_cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm run]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set spot [free_point [load_point $pin]]
    set net  [$pin getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      set loads  0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock]} {
        break
      }
      $driver setLocation {*}[lmap value $spot {expr {int($value)}}]
      $driver setPlacementStatus PLACED
      incr moved
      lappend run_cells [list $driver $spot [$inst getName]]
      if {[$driver findITerm CLK] ne "NULL"} {
        break
      }
      set next {}
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL"} {
          continue
        }
        set single [expr {[llength [$input getBTerms]] == 0}]
        foreach other [$input getITerms] {
          if {$other ne $iterm && [$other isInputSignal]} {
            set single 0
          }
        }
        if {$single} {
          lappend next $input
        }
      }
      # With several such inputs (the select's own decode of test_mode and
      # rst_n), the one that leads to a register within two cells is taken.
      if {[llength $next] > 1} {
        set next [lmap input $next {expr {[reaches_register $input 2] ? $input : [continue]}}]
      }
      if {[llength $next] != 1} {
        break
      }
      set net [lindex $next 0]
    }
  }
  puts "fanout_tree: $moved cells moved beside partition run pins"

  # Inputs of the moved cells
  # A tie cell of a moved register stayed where the synthesizer's register
  # had been (a SETN pin at 431 ps in top-spine-2), so it moves with the
  # register. The copies' selects share one decode of test_mode and rst_n
  # (test_mode & !rst_n, merged by synthesis), which then drove all five
  # from the column: 1,137 ps of edge in top-spine-2, held constant in func
  # and so never repaired. A gate whose net reaches the moved cells of more
  # than one partition gets a copy of its own beside each, with the same
  # inputs; the copy's test_mode pin joins the planned tree below.
  set owner [dict create]
  foreach item $run_cells {
    lassign $item cell spot partition
    dict set owner [$cell getName] $partition
  }
  set reach [dict create]
  foreach item $run_cells {
    lassign $item cell spot partition
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend reach [[$iterm getNet] getName] $partition
      }
    }
  }
  set ties   0
  set clones 0
  foreach item $run_cells {
    lassign $item cell spot partition
    foreach iterm [$cell getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [llength [$input getBTerms]]} {
        continue
      }
      set source ""
      foreach other [$input getITerms] {
        if {[$other isOutputSignal]} {
          set source [$other getInst]
        }
      }
      set reached [expr {[dict exists $reach [$input getName]] ? [dict get $reach [$input getName]] : {}}]
      if {$source eq "" || [dict exists $owner [$source getName]]} {
        continue
      }
      set source_master [[$source getMaster] getName]
      if {[string match TIE* $source_master]} {
        if {[llength [$input getITerms]] == 2} {
          $source setLocation {*}[lmap value $spot {expr {int($value)}}]
          $source setPlacementStatus PLACED
          incr ties
        }
        continue
      }
      if {[llength [lsort -unique $reached]] < 2 || [$source findITerm CLK] ne "NULL" \
          || [regexp {^(BUF|INV|HB)} $source_master]} {
        continue
      }
      set clone  [odb::dbInst_create $block [$source getMaster] "run_decode_$clones"]
      set output [odb::dbNet_create $block "run_decode_$clones\_net"]
      foreach source_iterm [$source getITerms] {
        set source_net [$source_iterm getNet]
        if {$source_net eq "NULL" || [$source_iterm isOutputSignal]} {
          continue
        }
        if {[$source_net getSigType] in {POWER GROUND}} {
          continue
        }
        [$clone findITerm [[$source_iterm getMTerm] getName]] connect $source_net
      }
      foreach source_iterm [$source getITerms] {
        if {[$source_iterm isOutputSignal]} {
          [$clone findITerm [[$source_iterm getMTerm] getName]] connect $output
        }
      }
      $iterm disconnect
      $iterm connect $output
      $clone setLocation {*}[lmap value $spot {expr {int($value)}}]
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  global_connect
  puts "fanout_tree: $ties tie cells moved with them, $clones shared gates copied beside them"
}

# Roots
# Each tree hangs from the port buffer, whose output net holds every load.
foreach name {test_mode scan_en} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set root ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$root eq "" || [llength [[$bterm getNet] getITerms]] != 1} {
    utl::error FLW 944 "$name has no port buffer of its own."
  }

  # Buffers that earlier repair put under the port buffer are taken out, so
  # the tree is planned over the real loads.
  set loads {}
  set queue [list $root]
  set removed 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend queue $output
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend loads $iterm
      }
    }
    if {$net ne $root} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set ::tree_created 0
  set driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  plan_tree $block $root $loads [$driver getLocation]
  puts "fanout_tree: $name, [llength $loads] loads, $removed buffers taken out, $::tree_created buffers planned"
}

