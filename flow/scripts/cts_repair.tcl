# ============================================================================
# cts_repair.tcl : SRAM clock taps, clocked constraints, timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clocked constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pin, fed from the tree
# net whose slow-corner arrival, plus the buffer, lands SRAM_CLOCK_LEAD ps
# ahead of the registers' mean. The lead counts against the macro's 50 ps
# input hold and is added to the read path, which has the margin. A tree net
# near the macro is preferred, because the early nets run from the middle of
# the partition.
proc rise_arrival {pin} {
  # Latest rising clock arrival at the slow corner, in ps
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* slow *" [$path tag]]} {
      set time [expr {1e12 * [$path arrival]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc buffer_outputs {root} {
  # Output ITerms of every buffer under root, through buffers alone
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found $out
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

if {![info exists ::macro_clocks]} {
  set ::macro_clocks {}
}
if {[llength $::macro_clocks]} {
  sta::worst_slack_cmd max

  # Registers' mean arrival
  set sum   0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      set time [rise_arrival [sta_pin [$inst findITerm CLK]]]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
  }
  set mean   [expr {$sum / $count}]
  set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
  puts [format "cts_repair: register mean %.1f ps, SRAM target %.1f ps" $mean $target]

  # Candidate nets
  set candidates {}
  foreach item $::macro_clocks {
    set root [lindex $item 1]
    if {![dict exists $candidates [$root getName]]} {
      set outputs {}
      foreach iterm [buffer_outputs $root] {
        set time [rise_arrival [sta_pin $iterm]]
        if {$time ne ""} {
          lassign [[$iterm getInst] getLocation] x y
          lappend outputs [list [$iterm getNet] $time $x $y]
        }
      }
      dict set candidates [$root getName] $outputs
    }
  }

  # Tap buffers
  # The buffer adds about 25 ps and each um of wire to it about 0.3 ps; one ps
  # of predicted error weighs as much as 3 um of wire.
  set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set buffer_delay  25.0
  set wire_delay    0.3
  set index 0
  foreach item $::macro_clocks {
    lassign $item inst root
    set box   [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Beside the pin, out in the collar channel
    set macro [$inst getBBox]
    set step  [expr {round(2.0 * $dbu)}]
    if {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])} {
      set buffer_x [expr {[$macro xMin] - $step - [$buffer_master getWidth]}]
    } else {
      set buffer_x [expr {[$macro xMax] + $step}]
    }

    set best ""
    foreach candidate [dict get $candidates [$root getName]] {
      lassign $candidate net time x y
      set distance [expr {double(abs($x - $buffer_x) + abs($y - $pin_y)) / $dbu}]
      set arrival  [expr {$time + $buffer_delay + $wire_delay * $distance}]
      set score    [expr {abs($arrival - $target) + $distance / 3.0}]
      if {$best eq "" || $score < $best_score} {
        set best       $net
        set best_score $score
        set best_time  $arrival
        set best_far   $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 960 "No clock buffer under [$root getName] for [$inst getName]."
    }

    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    puts [format "cts_repair: %-40s from %-30s %.1f ps predicted, %.1f um" [$inst getName] [$best getName] $best_time $best_far]
    incr index
  }
  global_connect
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Reached arrivals
  foreach item $::macro_clocks {
    set inst [lindex $item 0]
    puts [format "cts_repair: %-40s clock at %.1f ps" [$inst getName] [rise_arrival [sta_pin [$inst findITerm clk]]]]
  }
}

# ----------------------------------------------------------------------------
# Clock buffer spacing
# ----------------------------------------------------------------------------

# Tree buffers whose place lies over a macro are legalized to the ends of the
# collar channels, beside the SRAM tap buffers. In release-14 three BUFx12 in
# adjacent rows there, about 20 uW each, gave the bucket partition 1.05%
# static IR drop against its 1% limit. Where there are SRAM taps, the clock
# buffers are taken from the root down, after the taps, and one nearer than
# 3 um in both x and y to one already kept moves along y, by at most 6 um, to
# the nearest place clear of it and of the macros' halos.
if {[llength $::macro_clocks]} {
  set spacing [expr {round(3.0 * $dbu)}]
  set reach   [expr {round(6.0 * $dbu)}]
  set halo    [expr {round(2.0 * $dbu)}]
  set core    [$block getCoreArea]
  set pitch   [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  # Clock buffers in tree order
  set kept    {}
  set ordered {}
  set queue   [list [[$block findBTerm clk] getNet]]
  set seen    [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend queue [$output getNet]
      if {[[$inst getMaster] getName] ne $::env(CTS_BUF_LIST)} {
        continue
      }
      if {[string match sram_clock_buffer_* [$inst getName]]} {
        lappend kept [$inst getLocation]
      } else {
        lappend ordered $inst
      }
    }
  }

  proc clock_place_clear {x y width height kept macros core spacing} {
    if {$y < [$core yMin] || $y + $height > [$core yMax]} {
      return 0
    }
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
        return 0
      }
    }
    foreach place $kept {
      lassign $place kx ky
      if {abs($x - $kx) < $spacing && abs($y - $ky) < $spacing} {
        return 0
      }
    }
    return 1
  }

  set moved 0
  set left  {}
  foreach inst $ordered {
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best   ""
    for {set dy 0} {$dy <= $reach && $best eq ""} {incr dy $pitch} {
      foreach place [list [expr {$y + $dy}] [expr {$y - $dy}]] {
        if {$best eq "" && [clock_place_clear $x $place $width $height $kept $macros $core $spacing]} {
          set best $place
        }
      }
    }
    if {$best eq ""} {
      lappend left [$inst getName]
      set best $y
    } elseif {$best != $y} {
      $inst setLocation $x $best
      $inst setPlacementStatus PLACED
      puts [format "cts_repair: %-30s moved %.2f um in y" [$inst getName] [expr {double($best - $y) / $dbu}]]
      incr moved
    }
    lappend kept [list $x $best]
  }
  puts "cts_repair: $moved clock buffers moved apart; [llength $left] left in place with no clear place within 6 um: $left"
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold repair of the scan links can take more buffers than the stock cap of
# 20% of the instances (RSZ-0060 at 2,180 buffers in the bucket partition).
repair_clock_nets
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
