# ============================================================================
# clock_balance.tcl : bottom-up balance of a clock tree by delay buffers
# ============================================================================

# Sourced by cts_trunk.tcl (placement estimates) and eco.tcl (extracted
# wires). The caller defines rise_arrival {pin}, the latest rising arrival at
# the slow corner in ps, and has timing up to date.
#
# The top's own tree spans a column 330 um tall. The builder's tree there,
# with the long-wire buffers that repair added to its legs, clocked the top's
# registers from 396 to 557 ps on placement estimates in release-2, and the
# spread followed the number of long-wire buffers on each path (3 of them:
# 403 ps on average; 8: 550 ps). Signed off, that was 149.1 ps of skew and
# 59.9 ps of port skew.
#
# The balance walks the tree from its root down to the registers. At each
# net, every branch (a buffer, a clock gate or a register's clock pin) is
# given its latest arrival below, with the branches underneath already
# planned; every branch that lands more than the tolerance ahead of its
# net's target gets delay buffers ahead of it, as many as the difference
# holds whole steps of what one buffer adds. The target is the latest branch
# that holds at least one percent of the net's registers (see balance_plan).
# A buffer high in the tree so serves all the registers beneath it. Buffers
# are only added, and never more than the difference holds, so a round
# leaves a branch early but not late; the caller runs rounds until none is
# added, and the first round's target caps the later ones.
#
# A branch with a clock gate in it is the exception: its count is rounded to
# the nearest, so that the gated registers land within half a step of the
# target rather than up to a step early. A gate's clock pin stands ahead of
# its registers by the gate and its own tree (about 90 ps), and its enable's
# setup check is made there: a trial that left the gated branches early
# clocked u_count's message gate 125 ps ahead of the port budgets' reference
# register, and ring_in_valid missed that enable by 34 ps. Rounded up
# instead, the gated registers came out the latest of the top, and the skew
# over both levels 101.2 ps at SS (top-spine-3).

set ::balance_index 0

# Instances whose branch the balance leaves out, by name without escapes
if {![info exists ::balance_skip]} {
  set ::balance_skip {}
}

proc balance_pad {block master iterm count prefix} {
  # count buffers in series between iterm and its net, beside the pin
  set box [$iterm getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set net    [$iterm getNet]
    set name   "${prefix}_$::balance_index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    set iterm [$buffer findITerm A]
    incr ::balance_index
  }
}

proc balance_branch_input {iterm} {
  # The branch that an input pin on a clock net starts: the net below it, a
  # register (with its clock pin), or nothing for any other load
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string map {\\ {}} [$inst getName]] in $::balance_skip} {
    return {}
  }
  if {[regexp {^(SDFH|DFF)} $master] && $pin eq "CLK"} {
    return [list register $iterm]
  }
  if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
    return [list net [[$inst findITerm Y] getNet]]
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [list gate [[$inst findITerm GCLK] getNet]]
  }
  return {}
}

proc balance_plan {net tolerance step plan_var} {
  # Latest arrival under net once its branches are padded, whether a clock
  # gate stands under it, and how many registers; adds the pads to the plan
  # (input pin -> buffers)
  upvar 1 $plan_var plan
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set branch [balance_branch_input $iterm]
    if {![llength $branch]} {
      continue
    }
    lassign $branch kind object
    if {$kind eq "register"} {
      set late  [rise_arrival [get_pins "[[$iterm getInst] getName]/CLK"]]
      set gated 0
      set size  1
    } else {
      if {$object eq "NULL"} {
        continue
      }
      lassign [balance_plan $object $tolerance $step plan] late gated size
      if {$kind eq "gate"} {
        set gated 1
      }
    }
    if {$late ne ""} {
      lappend branches [list $iterm $late $gated $size]
    }
  }
  if {![llength $branches]} {
    return {"" 0 0}
  }

  # The target is the latest branch that holds at least one percent of the
  # net's registers: a lone far register whose routed leg came out late
  # (run top-spine-2, 485 ps on the extracted wires against a mean of
  # 390 ps) had the ECO round pad every other register of the top by 70 ps.
  # Such a branch is left as it is.
  set total 0
  foreach branch $branches {
    incr total [lindex $branch 3]
  }
  set target ""
  foreach branch $branches {
    lassign $branch iterm late gated size
    if {100 * $size >= $total && ($target eq "" || $late > $target)} {
      set target $late
    }
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
  }
  if {$::balance_cap ne "" && $target > $::balance_cap} {
    set target $::balance_cap
  }
  set any_gated 0
  foreach branch $branches {
    lassign $branch iterm late gated
    set any_gated [expr {$any_gated || $gated}]
    set early [expr {$target - $late}]
    if {$early > $tolerance} {
      if {$gated} {
        set count [expr {int(round($early / $step))}]
      } else {
        set count [expr {int(floor($early / $step))}]
      }
      if {$count > 0} {
        dict incr plan $iterm $count
      }
    }
  }
  return [list $target $any_gated $total]
}

set ::balance_cap ""

proc balance_tree {block root master tolerance step prefix} {
  # One round over the tree under net root; returns the buffers added. The
  # first round's latest arrival caps the target of every later round, so
  # that a branch that a round put past it sets no new target.
  set plan [dict create]
  set target [lindex [balance_plan $root $tolerance $step plan] 0]
  if {$::balance_cap eq ""} {
    set ::balance_cap $target
  }
  set added 0
  dict for {iterm count} $plan {
    balance_pad $block $master $iterm $count $prefix
    incr added $count
  }
  puts [format "clock_balance: %s, latest %.1f ps, %d buffers ahead of %d branches" \
    [$root getName] $target $added [dict size $plan]]
  return $added
}

proc tree_arrivals {root} {
  # Register arrivals under net root: count, earliest, latest, mean
  set times {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set branch [balance_branch_input $iterm]
      if {![llength $branch]} {
        continue
      }
      lassign $branch kind object
      if {$kind eq "register"} {
        set time [rise_arrival [get_pins "[[$iterm getInst] getName]/CLK"]]
        if {$time ne ""} {
          lappend times $time
        }
      } elseif {$object ne "NULL"} {
        lappend queue $object
      }
    }
  }
  if {![llength $times]} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]]
}

proc upsize_clock_repeaters {root master} {
  # Long-wire buffers that repair put on the tree under net root take the
  # tree's buffer, so that a long leg costs less over a short one
  set resized 0
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set branch [balance_branch_input $iterm]
      if {![llength $branch] || [lindex $branch 0] eq "register" || [lindex $branch 1] eq "NULL"} {
        continue
      }
      lappend queue [lindex $branch 1]
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne [$master getName]} {
        $inst swapMaster $master
        incr resized
      }
    }
  }
  puts "clock_balance: $resized repeaters under [$root getName] take [$master getName]"
  return $resized
}
