# ============================================================================
# scan_reorder.tcl : scan chains ordered by clock leaf after the tree
# ============================================================================

# The chains were stitched by location before the tree existed, so most links
# joined flops on different leaf nets, and hold repair buffered each of them
# for the skew between the two leaves. The flops are ordered again, leaf by
# leaf, the leaves in a nearest-neighbour tour and the flops of a leaf
# likewise, and the order is cut into chains of the lengths they had. The
# chains of SCAN_OWN_CHAINS (the AXI4-Lite clock at the top) are ordered
# apart, so no chain mixes the two clocks.
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Scan inputs reached from a net through buffers alone
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Buffers left without loads
proc sweep_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_tour {items start} {
  # items: {key {x y}} pairs; returns the keys in greedy order from start
  set order {}
  set here  $start
  while {[llength $items]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [distance $here [lindex $items $i 1]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    lappend order [lindex $items $best 0]
    set here  [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Repeater points on the tail wire
# Equal steps along an L path from one point to the other, the ends left out.
# The path takes x first, or y first where that one crosses a macro.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc leg_crosses {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
      return 1
    }
  }
  return 0
}

proc tail_points {from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {![leg_crosses $x0 $y0 $x1 $y0] && ![leg_crosses $x1 $y0 $x1 $y1]} {
    set corner [list $x1 $y0]
  } elseif {![leg_crosses $x0 $y0 $x0 $y1] && ![leg_crosses $x0 $y1 $x1 $y1]} {
    set corner [list $x0 $y1]
  } else {
    utl::error FLW 948 "The scan tail wire from $from to $to crosses a macro either way."
  }
  lassign $corner xc yc
  set first    [expr {abs($xc - $x0) + abs($yc - $y0)}]
  set length   [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
  set segments [expr {int(ceil(double($length) / $step))}]
  set points {}
  for {set k 1} {$k < $segments} {incr k} {
    set walked [expr {$length * $k / $segments}]
    if {$walked <= $first} {
      set fraction [expr {double($walked) / $first}]
      lappend points [list [expr {round($x0 + ($xc - $x0) * $fraction)}] [expr {round($y0 + ($yc - $y0) * $fraction)}]]
    } else {
      set fraction [expr {double($walked - $first) / ($length - $first)}]
      lappend points [list [expr {round($xc + ($x1 - $xc) * $fraction)}] [expr {round($yc + ($y1 - $yc) * $fraction)}]]
    }
  }
  return $points
}

set chains $::env(SCAN_CHAINS)
set own_chains [expr {[info exists ::env(SCAN_OWN_CHAINS)] ? $::env(SCAN_OWN_CHAINS) : 0}]

# Chains as stitched
set traced {}
set links_before 0
for {set c 0} {$c < $chains} {incr c} {
  set source [[$block findBTerm "scan_in\[$c\]"] getNet]
  set chain  {}
  set first_net ""
  set previous ""
  while 1 {
    set loads [scan_loads $source]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      utl::error FLW 945 "Chain $c forks after [llength $chain] flops."
    }
    set si [lindex $loads 0]
    if {$first_net eq ""} {
      set first_net [$si getNet]
    }
    set inst [$si getInst]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr links_before
    }
    set previous $leaf
    lappend chain $inst
    set source [[$inst findITerm QN] getNet]
  }
  if {[llength $chain] == 0} {
    utl::error FLW 946 "Chain $c has no flops."
  }

  # Output end: the buffer input that the last flop's QN reaches
  set tail [net_driver [[$block findBTerm "scan_out\[$c\]"] getNet]]
  while {$tail ne "" && [is_buffer $tail]} {
    set driver [net_driver [[$tail findITerm A] getNet]]
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set tail $driver
  }
  if {$tail eq "" || ![is_buffer $tail]} {
    utl::error FLW 947 "scan_out\[$c\] has no buffer."
  }
  dict set traced $c [list $chain $first_net $tail]
}

# New order, one class of chains at a time
set map [open $::env(REPORTS_DIR)/scan_map.rpt w]
puts $map [format "%-5s  %-12s  %-12s  %6s  %-44s  %s" chain input output length first last]
set links_after 0
foreach class [list [list 0 [expr {$chains - $own_chains}]] [list [expr {$chains - $own_chains}] $chains]] {
  lassign $class from to
  if {$from >= $to} {
    continue
  }
  set leaves {}
  set stale  {}
  foreach c [lrange [lsort -integer [dict keys $traced]] $from [expr {$to - 1}]] {
    lassign [dict get $traced $c] chain first_net tail
    foreach inst $chain {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      set si [$inst findITerm SI]
      lappend stale [[$si getNet] getName]
      $si disconnect
    }
    set tail_input [$tail findITerm A]
    lappend stale [[$tail_input getNet] getName]
    $tail_input disconnect
  }

  set tour {}
  dict for {leaf insts} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend tour [list $leaf [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]]
  }
  set box   [[$block findBTerm "scan_in\[$from\]"] getBBox]
  set here  [list [$box xMin] [$box yMin]]
  set order {}
  foreach leaf [nearest_tour $tour $here] {
    set items [lmap inst [dict get $leaves $leaf] {list $inst [$inst getLocation]}]
    set part  [nearest_tour $items $here]
    lappend order {*}$part
    set here [[lindex $part end] getLocation]
  }

  # Restitch in the chains' own lengths
  set at 0
  for {set c $from} {$c < $to} {incr c} {
    lassign [dict get $traced $c] chain first_net tail
    set members [lrange $order $at [expr {$at + [llength $chain] - 1}]]
    incr at [llength $chain]
    set source $first_net
    set previous ""
    set count 0
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous} {
        incr count
        if {$previous ne ""} {
          incr links_after
        }
      }
      set previous $leaf
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
    }
    # The port buffer stands beside its scan_out pin, as every port buffer
    # does: placement had left it by the last flop of the stitched order,
    # and in release-2 the switch's scan_out_buffer_14 stood 211 um from its
    # pin, so the wire behind the pin was 200 ps long in flat timing. A tail
    # buffer beside the new last flop drives the wire to it, so that the
    # flop's functional load never shares a net with that wire: without it,
    # the ECO round split the net of the bucket's write_data_q[92], timed the
    # flop with the old long wire's parasitics, and the routed SRAM input
    # behind it missed hold by 15.1 ps (release-5). The buffers
    # between the port buffer and the old tail lose their loads and are
    # swept below.
    set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
    set port_buffer [net_driver $port_net]
    if {$port_buffer ne $tail} {
      set port_input [$port_buffer findITerm A]
      lappend stale [[$port_input getNet] getName]
      $port_input disconnect
    }
    set tail_buffer [odb::dbInst_create $block [$port_buffer getMaster] "scan_tail_buffer_$c"]
    lassign [[lindex $members end] getLocation] tail_x tail_y
    $tail_buffer setLocation $tail_x $tail_y
    $tail_buffer setPlacementStatus PLACED
    set tail_net [odb::dbNet_create $block "scan_tail_$c"]
    [$tail_buffer findITerm A] connect $source
    [$tail_buffer findITerm Y] connect $tail_net
    [$port_buffer findITerm A] connect $tail_net
    set core [$block getCoreArea]
    set pin  [[$block findBTerm "scan_out\[$c\]"] getBBox]
    set width  [[$port_buffer getMaster] getWidth]
    set height [[$port_buffer getMaster] getHeight]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
    set moved [expr {abs([lindex [$port_buffer getLocation] 0] - $x) + abs([lindex [$port_buffer getLocation] 1] - $y)}]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    puts [format "scan_reorder: chain %d, %s moved %.1f um to its pin" $c [$port_buffer getName] [expr {$moved / 1000.0}]]

    # Repeaters to the pin
    # The repairs read the wire between the two buffers within their
    # margins, and its edge then followed the layer of the last route. In
    # release-9 the top's chain 2 (135 um on BUFx2) read 212 ps after the
    # tree, 206 ps routed on M3 and 139 ps on M7 after the first ECO round.
    # The second round's route put it on M5 at 33.6 fF, and sign-off read
    # 318.5 ps at SS against 320 ps. Where SCAN_TAIL_STEP is set, repeaters
    # cut the wire into equal segments of at most that length.
    if {[info exists ::env(SCAN_TAIL_STEP)]} {
      set step    [expr {$::env(SCAN_TAIL_STEP) * [$block getDbUnitsPerMicron]}]
      set points  [tail_points [list $tail_x $tail_y] [list $x $y] $step]
      set net     $tail_net
      set index   0
      foreach point $points {
        incr index
        set repeater [odb::dbInst_create $block [$port_buffer getMaster] "scan_tail_repeater_${c}_$index"]
        $repeater setLocation {*}$point
        $repeater setPlacementStatus PLACED
        set output [odb::dbNet_create $block "scan_tail_${c}_$index"]
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        set net $output
      }
      [$port_buffer findITerm A] disconnect
      [$port_buffer findITerm A] connect $net
      puts [format "scan_reorder: chain %d, %.1f um to the pin, repeaters: %d" $c \
        [expr {double(abs($x - $tail_x) + abs($y - $tail_y)) / [$block getDbUnitsPerMicron]}] [llength $points]]
    }

    set first [string map {\\ ""} [[lindex $members 0] getName]]
    set last  [string map {\\ ""} [[lindex $members end] getName]]
    puts $map [format "%-5d  %-12s  %-12s  %6d  %-44s  %s" $c "scan_in\[$c\]" "scan_out\[$c\]" [llength $members] $first $last]
    puts [format "scan_reorder: chain %d, %d flops on %d clock leaves" $c [llength $members] $count]
  }
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      sweep_buffers $net
    }
  }
}
close $map
puts "scan_reorder: $chains chains, links between leaves $links_before before and $links_after after"

# The swept buffers leave stale wire estimates behind
estimate_parasitics -placement

# The last flops now drive the wire to the port buffers at the pins, so the
# slew and capacitance of those nets are repaired before timing repair reads
# them.
repair_design_helper
estimate_parasitics -placement
