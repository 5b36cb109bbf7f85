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
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

    # Repeaters every TREE_EDGE um on the way from the driver
    set source $net
    lassign $from x y
    lassign $centre to_x to_y
    while {abs($to_x - $x) + abs($to_y - $y) > $::tree_edge} {
      set step $::tree_edge
      set move [expr {min($step, abs($to_x - $x))}]
      set x    [expr {$x + ($to_x > $x ? $move : -$move)}]
      set step [expr {$step - $move}]
      set move [expr {min($step, abs($to_y - $y))}]
      set y    [expr {$y + ($to_y > $y ? $move : -$move)}]
      set source [tree_buffer $block $source [list $x $y]]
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
