# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] pin_order.tcl]

# Targets of the specification
set targets {
  a2a_bucket {utilization 54.0 chains 8}
  a2a_switch {utilization 50.0 chains 16}
}
set level       $::env(DESIGN_NAME)
set utilization [dict get $targets $level utilization]
set chains      [dict get $targets $level chains]
set tolerance   1.0
set chain_limit 500
set top_layer   M6

set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0
puts "check_floorplan: $level, $database"

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc verdict {name pass figure} {
  puts [format "%-4s  %-18s  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
  if {!$pass} {
    incr ::failures
  }
}

# ============================================================================
# Utilization
# ============================================================================

# Cells, taps and macros over the core, as sign-off counts it
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set percent [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
verdict utilization [expr {abs($percent - $utilization) <= $tolerance}] \
  [format "%.1f%% against %.0f%% +- %.1f" $percent $utilization $tolerance]

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Orientation and columns
# Even banks are MY and odd banks R0, each bank a column with its low macro on
# the core's south edge and its high macro above, in bank order west to east.
if {[llength $macros] > 0} {
  set wrong   {}
  set columns {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![regexp {bank\D*(\d+)} $name -> bank] || ![regexp {_(lo|hi)\.} $name -> half]} {
      lappend wrong "$name unknown"
      continue
    }
    set orient [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      lappend wrong "$name [$inst getOrient]"
    }
    if {$half eq "lo" && [$box yMin] != [$core yMin]} {
      lappend wrong "$name off the core's south edge"
    }
    dict set columns $bank $half [list [$box xMin] [$box yMin]]
  }
  set west [$core xMin]
  foreach bank [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $bank hi] high_x high_y
    lassign [dict get $columns $bank lo] low_x low_y
    if {$high_x != $low_x || $high_y <= $low_y} {
      lappend wrong "bank $bank not low below high"
    }
    if {$low_x < $west} {
      lappend wrong "bank $bank out of order"
    }
    set west $low_x
  }
  verdict macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros in [dict size $columns] columns"}]

  # Keep-outs
  # No row reaches into a macro's halo, and no row is a sliver under 4 um.
  set halo_x  [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y  [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set inside  0
  set slivers 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 4 * $dbu} {
      incr slivers
    }
    foreach inst $macros {
      set keep [$inst getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
          [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
        incr inside
      }
    }
  }
  verdict macro_keepout [expr {$inside == 0 && $slivers == 0 && $halo_x > 0 && $halo_y > 0}] \
    "$inside rows in macro halos, $slivers rows under 4 um"
}

# Taps
# Every row, the short ones beside the macros too, holds a tap.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set untapped 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set found 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr untapped
  }
}
verdict row_taps [expr {$untapped == 0}] "$untapped of [llength [$block getRows]] rows without a tap"

# ============================================================================
# Pins
# ============================================================================

# Edge of a placed pin
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

# Planned edge of a port
# The switch's bucket ports are per source, sources 0 and 1 in the low half
# of each bus, apart from its outputs other than the read requests, which are
# broadcast and stand at bucket 0. Egress leaves on the east face or in the
# egress zone of the north and south faces, and run, which gates only the
# egress valids, stands on the east face.
proc planned_edge {level bterm} {
  set name [$bterm getName]
  if {$level eq "a2a_bucket"} {
    return [expr {[string match ing_* $name] ? "north" : "south"}]
  }
  if {[string match egr* $name]} {
    return egress
  }
  if {$name eq "run"} {
    return east
  }
  if {![regexp {^bkt_(\w+?)(?:\[(\d+)\])?$} $name -> bus bit]} {
    return west
  }
  if {[$bterm getIoType] eq "OUTPUT" && $bus ni {rd_en rd_row}} {
    return north
  }
  return [expr {$bit ne "" && $bit >= [port_width bkt_$bus] / 2 ? "south" : "north"}]
}

set misplaced {}
set zone      0
if {[info exists ::env(EGRESS_ZONE)]} {
  set zone [expr {[$die xMax] - round($::env(EGRESS_ZONE) * $dbu)}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [pin_edge $bterm]
  set plan [planned_edge $level $bterm]
  set x    [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  if {$plan eq "egress" && ($edge eq "east" || ($edge in {north south} && $x >= $zone))} {
    continue
  }
  if {$edge ne $plan} {
    lappend misplaced "$name on $edge"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 7] ", "] : "every port on its planned edge"}]

# Face order
# The bucket face runs west to east in the one order that serves both rows,
# and each bucket's pins on the switch follow it.
if {$level eq "a2a_bucket"} {
  set banks      [port_width rd_en]
  set count_bits [port_width rpt_count]
  set sources    {0}
} else {
  set banks      [expr {[port_width bkt_rd_en] / 4}]
  set count_bits [expr {[port_width bkt_rpt_count] / 4}]
  set sources    {0 1 2 3}
}
set face     [bucket_face $banks $count_bits]
set widths   [bus_widths $face]
set disorder {}
foreach source $sources {
  set west -1
  foreach name $face {
    set pin [expr {$level eq "a2a_bucket" ? $name : [switch_pin $name $source $widths]}]
    if {$pin eq ""} {
      continue
    }
    set x [[[lindex [[$block findBTerm $pin] getBPins] 0] getBBox] xMin]
    if {$x <= $west} {
      lappend disorder $pin
    }
    set west $x
  }
}
verdict face_order [expr {[llength $disorder] == 0}] \
  [expr {[llength $disorder] ? [join [lrange $disorder 0 7] ", "] : "[llength $face] face pins west to east for [llength $sources] source(s)"}]

# ============================================================================
# Layers
# ============================================================================

# Routing layers of the flow
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set low_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high      [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
verdict routing_layers [expr {$low_level >= 1 && $high <= $top_level}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit M1 to $top_layer"

# Pin and supply layers
set stray {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level_of [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne $top_layer} {
        lappend stray "[$bterm getName] on $layer"
      }
      if {$level_of < 2 || $level_of > $top_level} {
        lappend stray "[$bterm getName] on $layer"
      }
    }
  }
}
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[llength [$net getBTerms]] == 0} {
    lappend stray "[$net getName] without pins"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend stray "[$net getName] strap on [[$wire getTechLayer] getName]"
      }
    }
  }
}
verdict pin_layers [expr {[llength $stray] == 0 && $supplies == 2}] \
  [expr {[llength $stray] ? [join [lsort -unique $stray] ", "] : "signal pins on M2 to $top_layer, supply pins on $top_layer"}]

# ============================================================================
# Scan chains
# ============================================================================

# Loads of a net through buffers and inverters
# Repair may buffer a chain link, so a link is followed through them.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set broken  {}
set lengths {}
set seen    {}
for {set c 0} {$c < $chains} {incr c} {
  set input [$block findBTerm "scan_in\[$c\]"]
  set net   [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set count 0
  set ended 0
  while {$net ne "NULL" && $count <= $scan_flops} {
    set next "NULL"
    foreach load [chain_loads $net] {
      if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$c\]"} {
        set ended 1
      }
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        set next [[[$load getInst] findITerm QN] getNet]
        dict incr seen [[$load getInst] getName]
        incr count
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  lappend lengths $count
  if {!$ended || $count == 0 || $count > $chain_limit} {
    lappend broken "chain $c ($count flops[expr {$ended ? "" : ", open"}])"
  }
}
set twice 0
dict for {name times} $seen {
  if {$times > 1} {
    incr twice
  }
}
set covered [dict size $seen]
verdict scan_chains [expr {[llength $broken] == 0 && $covered == $scan_flops && $twice == 0}] \
  [format "%d chains, lengths %s, %d of %d scan flops, limit %d%s" $chains [join [lsort -integer -unique $lengths] /] \
    $covered $scan_flops $chain_limit [expr {[llength $broken] ? ", [join $broken {, }]" : ""}]]

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
