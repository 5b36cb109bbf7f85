# ============================================================================
# clock_spine.tcl : the top's upper clock tree as a binary tree along its column
# ============================================================================

# Sourced by cts_trunk.tcl, once the builder has made its tree and long clock
# wires are buffered, before anything is padded. The top's own registers stand in a column about 25 um
# wide and 330 um tall. The builder's tree over them, with the long-wire
# buffers that repair put on its legs, was 20 to 26 buffers deep: 367 to
# 560 ps on placement estimates ahead of any balance (run top-balance-2), so
# balancing it to its latest branch put the top's registers at 607 ps, over
# the 590 ps insertion limit.
#
# The builder's leaf buffers (those that drive registers) and the clock
# gates stay where they are; every buffer above them goes. A binary tree
# along the column takes their place: the root at the column's middle, each
# node splitting its band in two, down to taps on bands of at most
# CLOCK_SPINE_BAND um, and each leaf hangs on the tap of its band. Both legs
# of a node are equally long and get the same repeaters, one every
# CLOCK_SPINE_STEP um, so the tree is balanced by construction; what is left
# comes from the leaves' loads and is padded afterwards (clock_balance.tcl).
# Repeaters that land on a partition are moved off it by legalization.

proc spine_walk {net leaves_var uppers_var} {
  # Leaf input pins and upper buffers under a clock net
  upvar 1 $leaves_var leaves
  upvar 1 $uppers_var uppers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      # A dummy load of the builder's, whose output drives nothing, goes with
      # the upper tree (one left on a leg stood 47 um from it, at 386 ps of
      # edge in top-spine-2); a register, a clock gate or any other load is a
      # leaf
      set drives 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set drives 1
        }
      }
      if {!$drives} {
        lappend uppers $inst
      } else {
        lappend leaves $iterm
      }
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      # A dummy load of the builder's
      lappend uppers $inst
      continue
    }
    # A leaf buffer drives no live buffer; one that does is part of the
    # upper tree, and its other loads become leaves
    set drives_buffer 0
    foreach load [$output getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [regexp {^(BUF|HB)} [[$load_inst getMaster] getName]] \
          && [[$load_inst findITerm Y] getNet] ne "NULL"} {
        set drives_buffer 1
      }
    }
    if {!$drives_buffer} {
      lappend leaves $iterm
    } else {
      lappend uppers $inst
      spine_walk $output leaves uppers
    }
  }
}

set ::spine_index 0
proc spine_buffer {block master x y input} {
  # A buffer at (x, y) in dbu fed from net input; returns its output net
  set name   "clock_spine_$::spine_index"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  incr ::spine_index
  return $net
}

proc spine_leg {block master x0 y0 x1 y1 step input {order xy}} {
  # Repeaters every step dbu from (x0, y0) to (x1, y1), x first (or y first
  # with order yx); returns the net that reaches (x1, y1)
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {int(floor($length / double($step)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$i * $length / double($count + 1)}]
    if {$order eq "xy"} {
      if {$along <= abs($x1 - $x0)} {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
      }
    } else {
      if {$along <= abs($y1 - $y0)} {
        set x $x0
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
      } else {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
        set y $y1
      }
    }
    set net [spine_buffer $block $master $x $y $net]
  }
  return $net
}

proc spine_node {block master x lo hi y_from input band step taps_var} {
  # The node of band [lo, hi]: a buffer at its middle fed over a leg from
  # y_from, then its two halves, down to taps
  upvar 1 $taps_var taps
  set middle [expr {($lo + $hi) / 2.0}]
  set net [spine_leg $block $master $x $y_from $x $middle $step $input]
  set net [spine_buffer $block $master $x $middle $net]
  if {$hi - $lo <= $band} {
    lappend taps [list $lo $hi $net]
    return
  }
  spine_node $block $master $x $lo $middle $middle $net $band $step taps
  spine_node $block $master $x $middle $hi $middle $net $band $step taps
}

proc build_spine {block master root px py band_um step_um} {
  # The tree under net root, fed from (px, py) in dbu
  set dbu  [$block getDbUnitsPerMicron]
  set leaves {}
  set uppers {}
  spine_walk $root leaves uppers
  if {![llength $leaves]} {
    utl::error FLW 980 "clock_spine: no clock leaves under [$root getName]."
  }

  # Column of the leaves
  set xs {}
  set ys {}
  foreach iterm $leaves {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x  [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set column {}
  foreach lx $xs y $ys {
    if {abs($lx - $x) <= 2 * $band_um * $dbu} {
      lappend column $y
    }
  }
  set y0 [tcl::mathfunc::min {*}$column]
  set y1 [tcl::mathfunc::max {*}$column]

  # The builder's upper tree goes
  foreach iterm $leaves {
    $iterm disconnect
  }
  set removed 0
  foreach inst $uppers {
    set output [$inst findITerm Y]
    set net    [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }

  # The binary tree, fed from the source
  set middle [expr {($y0 + $y1) / 2.0}]
  set step [expr {$step_um * $dbu}]
  set feed [spine_leg $block $master $px $py $x $middle $step $root]
  set root_net [spine_buffer $block $master $x $middle $feed]
  set taps {}
  spine_node $block $master $x $y0 $y1 $middle $root_net [expr {$band_um * $dbu}] $step taps

  # Each leaf on the tap of its band. A leaf more than two bands off the
  # column (a partition's run register, which stands beside the partition's
  # pin in a channel) gets a leg of its own from the tree's root, which the
  # balance can pad, where a wire from the column's tap made it the latest
  # leaf by 250 ps. The leg runs up or down the column first and then along
  # the leaf's own row, so that its repeaters stand in the leaf's channel
  # (run x first, legalization had moved them into another channel, and the
  # last wire, 62 um across the switch, had 350 ps of edge), and it ends in a
  # buffer beside the leaf.
  set far 0
  foreach iterm $leaves y $ys {
    set box [$iterm getBBox]
    set lx  [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($lx - $x) > 2 * $band_um * $dbu} {
      set leg [spine_leg $block $master $x $middle $lx $y $step $root_net yx]
      $iterm connect [spine_buffer $block $master $lx $y $leg]
      incr far
      continue
    }
    foreach tap $taps {
      lassign $tap lo hi net
      if {$y <= $hi || $tap eq [lindex $taps end]} {
        $iterm connect $net
        break
      }
    }
  }
  puts [format "clock_spine: %s, %d leaves from %.1f to %.1f um at x %.1f um, %d of them off the column, %d buffers of the builder's removed, %d taps, %d buffers added in all" \
    [$root getName] [llength $leaves] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x / double($dbu)}] \
    $far $removed [llength $taps] $::spine_index]
}

proc leaf_extent {block net} {
  # Vertical extent in um of the leaves under a clock net
  set leaves {}
  set uppers {}
  spine_walk $net leaves uppers
  if {[llength $leaves] < 2} {
    return 0
  }
  set ys [lmap iterm $leaves {[$iterm getBBox] yMin}]
  return [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
}

proc build_spines {block master band_um step_um} {
  # The top's tree from the clock port, then the tree behind each clock gate
  # whose leaves span more than four bands: the AXI4-Lite gate's builder
  # tree carried a register 110 um from its leaf cluster over four long-wire
  # buffers, 250 ps after the rest of the top on the spine.
  set port [$block findBTerm clk]
  set box  [$port getBBox]
  build_spine $block $master [$port getNet] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $band_um $step_um
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL" || [leaf_extent $block $net] <= 4 * $band_um} {
      continue
    }
    lassign [$gate getLocation] gx gy
    build_spine $block $master $net $gx $gy $band_um $step_um
  }
}
