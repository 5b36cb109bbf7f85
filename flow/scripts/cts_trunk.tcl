# ============================================================================
# cts_trunk.tcl : top clock trunks to the partitions, balance, repair
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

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

proc iterm_arrival {iterm} {
  return [rise_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc register_mean {block} {
  set sum   0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      set time [iterm_arrival [$inst findITerm CLK]]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

proc refresh {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------

# A far sink on a branch net (the AXI4-Lite reset synchronizer, 108 um from
# its buffer) broke the 60 ps clock slew at TT, so long clock wires are
# buffered at 40 um. This comes ahead of the balance below, so that the
# buffers it adds are balanced too.
repair_clock_nets -max_wire_length 40

# ----------------------------------------------------------------------------
# Upper tree
# ----------------------------------------------------------------------------

# The builder's tree above its leaf buffers is replaced by a binary tree
# along the top's column (clock_spine.tcl). It comes after the long-wire
# repair, which would otherwise buffer the spine's own nets unevenly, and
# whose buffers above the leaves go with the builder's.
if {[env_var_exists_and_non_empty CLOCK_SPINE_BAND]} {
  source [file join [file dirname [info script]] clock_spine.tcl]
  build_spines $block $master $::env(CLOCK_SPINE_BAND) $::env(CLOCK_SPINE_STEP)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The builder balances a clock gate's CLK pin against the registers, not the
# registers behind the gate, and pads the gate's input with delay buffers, so
# those registers came late by the gate and its own tree (about 120 ps at FF
# for the AXI4-Lite clock). Delay buffers ahead of each gate are bypassed, and
# the gate then moves up the tree, until its registers land within 10 ps of
# the others at the slow corner.
# Generated clocks are dropped for the measure, so that clk is traced through
# the gates: with two corners loaded, a divided clock's latency mixes them.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
set_propagated_clock [all_clocks]

proc flops_under {net} {
  # Clock pins of the flops under net, through buffers alone
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        lappend found $iterm
      } elseif {[regexp {^BUF} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc mean_of {iterms} {
  set sum   0.0
  set count 0
  foreach iterm $iterms {
    set time [iterm_arrival $iterm]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set all_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend all_flops [$inst findITerm CLK]
  }
}
set gate_pad_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set ::gate_pad_index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [flops_under [[$gate findITerm GCLK] getNet]]
  if {![llength $gated]} {
    continue
  }
  set others [lmap iterm $all_flops {expr {[lsearch -exact $gated $iterm] < 0 ? $iterm : [continue]}}]
  set bypassed 0
  while 1 {
    refresh
    set late [expr {[mean_of $gated] - [mean_of $others]}]
    set driver ""
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$late <= 10.0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }

    # Past the delay buffers the gate climbs the tree, one level at a time
    set clock_pin [$gate findITerm CLK]
    set upstream  [[$driver findITerm A] getNet]
    set output    [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
    incr bypassed
  }

  # A gate that the builder put high in the tree clocks its registers early,
  # and its enable then has that much less of the cycle (the ring's gates
  # came 64 ps early, and their enables from ring_in_valid missed by 68 ps).
  # Such a gate gets delay buffers ahead of its clock pin until its registers
  # land within 10 ps of the others.
  set padded 0
  while {$late < -10.0 && $padded < 6} {
    set clock_pin [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block $gate_pad_master "clock_gate_pad_$::gate_pad_index"]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clock_gate_pad_$::gate_pad_index\_net"]
    $output setSigType CLOCK
    set input [$clock_pin getNet]
    $clock_pin disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    incr ::gate_pad_index
    incr padded
    refresh
    set late [expr {[mean_of $gated] - [mean_of $others]}]
  }
  puts [format "cts_trunk: %s, %d registers %.1f ps after the others, %d tree levels bypassed, %d buffers added" \
    [$gate getName] [llength $gated] $late $bypassed $padded]
}

# ----------------------------------------------------------------------------
# The top's own tree
# ----------------------------------------------------------------------------

# Its long-wire buffers take the tree's buffer, and its branches are then
# balanced from the registers up (clock_balance.tcl), in rounds until no
# branch lands more than CLOCK_BALANCE_TOLERANCE ps ahead of the latest one
# on its net. The partitions' clock pins are still off the net, and the
# generated clocks still dropped.
source [file join [file dirname [info script]] clock_balance.tcl]
set tree_root [[$block findBTerm clk] getNet]
upsize_clock_repeaters $tree_root $master
for {set round 0} {$round < 4} {incr round} {
  refresh
  puts [format "cts_trunk: top tree round %d, %d registers from %.1f to %.1f ps, mean %.1f ps" \
    $round {*}[tree_arrivals $tree_root]]
  if {[balance_tree $block $tree_root $master $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_STEP) clock_balance] == 0} {
    break
  }
}
refresh
puts [format "cts_trunk: top tree balanced, %d registers from %.1f to %.1f ps, mean %.1f ps" \
  {*}[tree_arrivals $tree_root]]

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
# Buffers
# ----------------------------------------------------------------------------

set ::trunk_index 0
proc add_buffer {block master x y input} {
  # A buffer at (x, y) in dbu fed from input; returns its output net
  set name   "clock_trunk_$::trunk_index"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  incr ::trunk_index
  set ::trunk_last $buffer
  return $net
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Each partition gets a trunk of its own from the clock port: east through the
# top column to the switch's west end, then along the channel beside the
# strip to the partition's clock pin, one buffer every TRUNK_STEP um.
set port   [$block findBTerm clk]
set root   [$port getNet]
set switch ""
foreach item $::macro_clocks {
  if {[[[lindex $item 0] getMaster] getName] eq "a2a_switch"} {
    set switch [[lindex $item 0] getBBox]
  }
}
if {$switch eq ""} {
  utl::error FLW 970 "No a2a_switch among the clocked partitions."
}
set port_box [$port getBBox]
set start_x  [$port_box xMax]
set start_y  [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set turn_x   [expr {[$switch xMin] - round(3.0 * $dbu)}]
set step     [expr {$::env(TRUNK_STEP) * $dbu}]

set trunks {}
foreach item $::macro_clocks {
  set inst [lindex $item 0]
  set box  [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Path corners
  set corners [list [list $start_x $start_y]]
  if {[[$inst getMaster] getName] eq "a2a_switch"} {
    lappend corners [list $pin_x $pin_y]
  } else {
    set macro [$inst getBBox]
    if {$pin_y > [$switch yMax]} {
      set channel_y [expr {([$switch yMax] + [$macro yMin]) / 2}]
    } else {
      set channel_y [expr {([$macro yMax] + [$switch yMin]) / 2}]
    }
    lappend corners [list $turn_x $start_y] [list $turn_x $channel_y] [list $pin_x $channel_y] [list $pin_x $pin_y]
  }

  # Buffers along the path
  set net      $root
  set first    ""
  set carried  0.0
  set previous [lindex $corners 0]
  foreach corner [lrange $corners 1 end] {
    lassign $previous x0 y0
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at     [expr {$step - $carried}]
    while {$at <= $length} {
      set fraction [expr {$length > 0 ? $at / $length : 0}]
      set net [add_buffer $block $master [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
      if {$first eq ""} {
        set first [$::trunk_last findITerm A]
      }
      set at [expr {$at + $step}]
    }
    set carried  [expr {$length - ($at - $step)}]
    set previous $corner
  }
  set net [add_buffer $block $master $pin_x [expr {$pin_y + ($pin_y > [$switch yMax] ? -1 : 1) * round(2.0 * $dbu)}] $net]
  if {$first eq ""} {
    set first [$::trunk_last findITerm A]
  }
  [$inst findITerm clk] connect $net
  dict set trunks [$inst getName] $inst
  dict set first_stage [$inst getName] $first
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# A partition's registers see its pin's arrival plus the latency that its view
# session recorded. Every partition and the top's own tree are padded with
# buffers at the port until each lands within half a buffer (10 ps) of the
# latest branch as first built. The target stays fixed, because a padded
# branch can overshoot it by up to half a buffer.
proc partition_latency {inst} {
  set file $::env(PARTITION_VIEWS)/[[$inst getMaster] getName]_slow.latency
  if {![file exists $file]} {
    utl::error FLW 971 "No clock latency for [[$inst getMaster] getName] ($file)."
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

# The top's own tree hangs from a head buffer at the port, so that it can be
# padded like a trunk.
set top_tree {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
    lappend top_tree $iterm
  }
}
foreach iterm $top_tree {
  $iterm disconnect
}
set top_net [add_buffer $block $master $start_x $start_y $root]
dict set first_stage top [$::trunk_last findITerm A]
foreach iterm $top_tree {
  $iterm connect $top_net
}

set pad_x [expr {$start_x + round(2.0 * $dbu)}]
for {set round 0} {$round < 40} {incr round} {
  refresh
  set figures [dict create top [register_mean $block]]
  dict for {name inst} $trunks {
    dict set figures $name [expr {[iterm_arrival [$inst findITerm clk]] + [partition_latency $inst]}]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $figures]]
  }
  puts "cts_trunk: round $round, target [format %.1f $target], [join [lmap {name figure} $figures {format "%s %.1f" $name $figure}] {, }]"

  # Pad every branch that lands over 10 ps early
  set padded 0
  dict for {name figure} $figures {
    if {$target - $figure > 10.0} {
      set stage [dict get $first_stage $name]
      $stage disconnect
      set output [add_buffer $block $master $pad_x $start_y $root]
      $stage connect $output
      dict set first_stage $name [$::trunk_last findITerm A]
      incr padded
    }
  }
  if {$padded == 0} {
    break
  }
}
global_connect

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

detailed_placement
refresh
puts [format "cts_trunk: top registers %.1f ps after legalization" [register_mean $block]]

source [file join [file dirname [info script]] scan_reorder.tcl]

repair_clock_nets
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
