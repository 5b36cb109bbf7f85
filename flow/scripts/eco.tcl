# ============================================================================
# eco.tcl : repair of the routed database against extracted parasitics
# ============================================================================

# Runs after detailed routing and fill, on what sign-off will read: the top's
# partition clocks are balanced again against the extracted wires, ports that
# reach logic without a buffer get one, slew, capacitance, setup and hold are
# repaired, and every signal net is routed again.
# ECO_INPUT names the database that a round starts from: 5_3_fillcell.odb
# for the first round, the first round's result for a second one.
# With ECO_LATE_SDC = 1 the flow's SDC is read after the first extraction
# (see "Routed parasitics" below).
source $::env(SCRIPTS_DIR)/load.tcl
set late_sdc [env_var_equals ECO_LATE_SDC 1]
set eco_input [expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}]
if {$late_sdc} {
  # load_design reads an SDC: this one is empty.
  close [open $::env(RESULTS_DIR)/5_4_eco_empty.sdc w]
  load_design $eco_input 5_4_eco_empty.sdc
} else {
  load_design $eco_input 5_1_grt.sdc
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {![env_var_exists_and_non_empty ECO_TOUCH_UP] || $::env(ECO_TOUCH_UP) ni {0 1}} {
  utl::error FLW 976 "ECO_TOUCH_UP must be 0 or 1."
}
set ::clock_tree_built 1
proc read_flow_sdc {} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
if {!$late_sdc} {
  read_flow_sdc
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# One extraction serves both corners, as sign-off reads one rule set.
# With ECO_ESTIMATE_EDITS = 1, placement estimates are loaded after the
# extraction and the extracted wires over them: the resizer then estimates
# each net that an edit touches from its placement, while the others keep
# their extracted wires. Without them, an edited net has no parasitics and
# the resizer times it with wire-load models (EST-0027): on release-6's top,
# the second ECO round repaired to +23.0 ps with such nets and read +6.1 ps
# once routed and extracted (top-eco2-1). On that routed database, the
# placement estimates read +7.2 ps worst setup where the extracted wires
# read +6.1 ps. With this, the same round repaired to +26.2 ps and read
# +27.5 ps routed (top-eco2-2). A round that edits the database ahead of
# its repair (clock pads, pin buffers) can't use it: on release-6's top
# before its first round, the repair then stopped on EST-0104.
proc load_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  if {[env_var_equals ECO_ESTIMATE_EDITS 1]} {
    estimate_parasitics -placement
  }
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# The fillers go ahead of the placement estimates: removed after them, they
# left the resizer in a state that it refuses (EST-0104). They hold no signal
# wire: on release-6's top after its first round, the extraction read the
# same worst slacks (-6.68 ps setup, +9.39 ps hold) with them and without.
if {[env_var_equals ECO_ESTIMATE_EDITS 1]} {
  remove_fillers
}
define_process_corner -ext_model_index 0 X
load_parasitics 5_4_eco_before
# The port budgets count from the registers' mean clock arrival
# (at_mean_arrival), and the SDC names the register nearest it as each
# port's reference pin when it is read. Read ahead of the extraction, it
# picks on estimated wires: in release-12's second round the top's reference
# pin for clk stood 5.2 ps behind the mean of the extracted wires at SS
# (7.4 ps on the final route), so hold from the inputs read up to 7 ps
# better than in sign-off, which picks the register at the mean on the
# routed tree. Read after it (ECO_LATE_SDC, for a round that doesn't rebuild
# the tree), the pick is on the routed wires.
# The SDC's output loads count only once the wires are read again after it.
if {$late_sdc} {
  read_flow_sdc
  read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_before.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before.spef
}
report_state "before the round"

# ----------------------------------------------------------------------------
# Partition clocks
# ----------------------------------------------------------------------------

# At the top the trunks were balanced on placement estimates, and the routed
# trunks came out up to 90 ps apart. With the extracted wires, each branch
# whose registers land over half a buffer (10 ps) ahead of the latest gets
# buffers beside its partition's clock pin (or, for the top's own tree,
# beside its head buffer).
proc rise_arrival {pin} {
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

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc partition_latency {inst} {
  set file $::env(PARTITION_VIEWS)/[[$inst getMaster] getName]_slow.latency
  if {![file exists $file]} {
    utl::error FLW 972 "No clock latency for [[$inst getMaster] getName] ($file)."
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

# Arrivals come from sta::find_timing: the worst slack's required-time
# search stopped openroad after these arrival queries (an index out of range).
proc branch_figures {block} {
  sta::find_timing
  set sum   0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      set time [rise_arrival [iterm_pin [$inst findITerm CLK]]]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
  }
  set figures [dict create top [expr {$sum / $count}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
      dict set figures [$inst getName] [expr {[rise_arrival [iterm_pin [$inst findITerm clk]]] + [partition_latency $inst]}]
    }
  }
  return $figures
}

# A round or touch-up may follow another that made cells and nets of the
# same kind, in this session or an earlier one: each new cell and net takes
# the first index at which both names are free.
proc free_index {block inst_format net_format} {
  set index 0
  while {[$block findInst [format $inst_format $index]] ne "NULL"
         || [$block findNet [format $net_format $index]] ne "NULL"} {
    incr index
  }
  return $index
}

set ::pad_index 0
proc pad_ahead {block master iterm} {
  # One buffer between iterm and its net, beside the pin; returns its input
  set net    [$iterm getNet]
  set box    [$iterm getBBox]
  set index  [free_index $block clock_pad_%d clock_pad_%d_net]
  set buffer [odb::dbInst_create $block $master "clock_pad_$index"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clock_pad_$index\_net"]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  incr ::pad_index
  return [$buffer findITerm A]
}

proc clock_inputs {iterm} {
  # Input pins from a clock sink back to the port, sink first
  set found [list $iterm]
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return $found
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return $found
    }
    lappend found $iterm
  }
}

if {[env_var_equals ECO_CLOCK_BALANCE 1]} {
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

  # The top's own tree leaves the trunks at the first stage that no
  # partition's clock passes.
  set trunk {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
      foreach iterm [clock_inputs [$inst findITerm clk]] {
        dict set trunk [[$iterm getInst] getName] 1
      }
    }
  }
  set top_head ""
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      foreach iterm [lreverse [clock_inputs [$inst findITerm CLK]]] {
        if {![dict exists $trunk [[$iterm getInst] getName]]} {
          set top_head $iterm
          break
        }
      }
      break
    }
  }
  if {$top_head eq ""} {
    utl::error FLW 973 "No head of the top's own clock tree."
  }
  puts "eco: the top's own tree starts at [[$top_head getInst] getName]"

  # The top's own tree is balanced again from the registers up on the
  # extracted wires (clock_balance.tcl). A clock gate that drives a generated
  # clock (axi_clk) is left out with its registers: with two corners loaded,
  # a divided clock's latency mixes them, and dropping the generated clock
  # after the SDC's reference pins are set stopped openroad (ORD-2018).
  if {[env_var_exists_and_non_empty CLOCK_BALANCE_STEP]} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
          regsub {/[^/]*$} [string map {\\ {}} [get_full_name $source]] {} gate
          lappend ::balance_skip $gate
        }
      }
    }
    puts "eco: the balance leaves out [join $::balance_skip {, }]"
    set top_root [lindex [balance_branch_input $top_head] 1]
    for {set round 0} {$round < 4} {incr round} {
      sta::find_timing
      puts [format "eco: top tree round %d, %d registers from %.1f to %.1f ps, mean %.1f ps" \
        $round {*}[tree_arrivals $top_root]]
      if {[balance_tree $block $top_root $master $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_STEP) eco_balance] == 0} {
        break
      }
    }
    sta::find_timing
    puts [format "eco: top tree balanced, %d registers from %.1f to %.1f ps, mean %.1f ps" \
      {*}[tree_arrivals $top_root]]
  }

  # The target stays that of the first round, because a padded branch can
  # overshoot it by up to half a buffer.
  for {set round 0} {$round < 12} {incr round} {
    set figures [branch_figures $block]
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $figures]]
    }
    puts "eco: clock round $round, target [format %.1f $target], [join [lmap {name figure} $figures {format "%s %.1f" $name $figure}] {, }]"
    set padded 0
    dict for {name figure} $figures {
      if {$target - $figure <= 10.0} {
        continue
      }
      if {$name eq "top"} {
        set top_head [pad_ahead $block $master $top_head]
      } else {
        pad_ahead $block $master [[$block findInst $name] findITerm clk]
      }
      incr padded
    }
    if {$padded == 0} {
      break
    }
  }
  puts "eco: $::pad_index clock buffers added"

  # Gated branches of the top
  # A clock gate high in the tree clocked its registers up to 60 ps ahead of
  # the top's others on the extracted wires (u_count's message gate), which
  # cost setup on paths into them. Each gate whose registers land over 10 ps
  # early gets buffers ahead of its clock pin.
  proc registers_under {net} {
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
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    return $found
  }
  proc mean_arrival {iterms} {
    set sum   0.0
    set count 0
    foreach iterm $iterms {
      set time [rise_arrival [iterm_pin $iterm]]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    return [expr {$count ? $sum / $count : ""}]
  }
  # A gate that drives a generated clock (axi_clk) is left out: with two
  # corners loaded its latency mixes them, and padding read no change.
  set generated {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        lappend generated [get_full_name $source]
      }
    }
  }
  set gate_pads 0
  set top_mean  [dict get $figures top]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    if {"[string map {\\ {}} [$gate getName]]/GCLK" in [string map {\\ {}} $generated]} {
      continue
    }
    set gated [registers_under [[$gate findITerm GCLK] getNet]]
    if {![llength $gated]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    for {set round 0} {$round < 8} {incr round} {
      set early [expr {$top_mean - [mean_arrival $gated]}]
      if {$early <= 10.0} {
        break
      }
      set clock_pin [pad_ahead $block $master $clock_pin]
      incr gate_pads
      set top_mean [dict get [branch_figures $block] top]
    }
    puts [format "eco: %s, %d registers %.1f ps ahead of the top's mean, %d buffers" [$gate getName] [llength $gated] $early $round]
  }
  puts "eco: $gate_pads buffers ahead of clock gates"
}

# ----------------------------------------------------------------------------
# Connectivity before the edits
# ----------------------------------------------------------------------------

remove_fillers

# Port buffers
# An input port whose net reaches a load that is not a buffer gets a buffer
# of its own beside the port.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  set bare 0
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare || [llength $loads] == 0} {
    continue
  }
  set box    [$bterm getBBox]
  set index  [free_index $block eco_port_buffer_%d eco_port_net_%d]
  set buffer [odb::dbInst_create $block $port_buffer "eco_port_buffer_$index"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "eco_port_net_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  incr added
}
puts "eco: $added port buffers"

# Partition pin buffers
# A partition's timing view holds a slew limit on each input pin, and a long
# top-level net (run, 100 um to u_bucket1) kept 245 ps there after repair. An
# input pin whose driver stands over ECO_PIN_DISTANCE um away gets a buffer of
# its own beside the pin, and repair then sizes the net ahead of it. So does
# an input pin whose edge on the extracted wires exceeds ECO_PIN_SLEW ps,
# however near its driver: u_switch/bkt_busy[3], driven straight from
# u_bucket3's busy pin, kept 201.8 ps against the view's 200 ps limit in
# top-spine-3, which repair left alone.
set added 0
if {[env_var_exists_and_non_empty ECO_PIN_DISTANCE]} {
  set pin_master [[ord::get_db] findMaster $::env(ECO_PIN_BUFFER)]
  set reach      [expr {$::env(ECO_PIN_DISTANCE) * $dbu}]
  set slow_pins  [dict create]
  if {[env_var_exists_and_non_empty ECO_PIN_SLEW]} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set slew [get_property [iterm_pin $iterm] slew_max]
        if {$slew ne "" && $slew > $::env(ECO_PIN_SLEW)} {
          dict set slow_pins "[$inst getName]/[[$iterm getMTerm] getName]" $slew
        }
      }
    }
    puts "eco: [dict size $slow_pins] partition input pins over $::env(ECO_PIN_SLEW) ps: [join [dict keys $slow_pins] {, }]"
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set source ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set source [$other getBBox]
        }
      }
      foreach bterm [$net getBTerms] {
        set source [$bterm getBBox]
      }
      if {$source eq ""} {
        continue
      }
      set box [$iterm getBBox]
      if {abs([$box xMin] - [$source xMin]) + abs([$box yMin] - [$source yMin]) <= $reach
          && ![dict exists $slow_pins "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        continue
      }
      set index  [free_index $block eco_pin_buffer_%d eco_pin_net_%d]
      set buffer [odb::dbInst_create $block $pin_master "eco_pin_buffer_$index"]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "eco_pin_net_$index"]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      incr added
    }
  }
}
puts "eco: $added partition pin buffers"

# Partition output pins
# A partition drives its output pins with the cells that its own sign-off
# sized for the load its SDC sets, and a long top-level net behind one is
# slow: in release-2's flat timing, u_switch's scan_out_buffer_14 (BUFx3)
# drove 58.5 fF to the scan_out[54] port with a 592 ps edge and 198 ps of
# wire, 32.7 ps short of the test budget. An output pin whose farthest load
# stands over ECO_PIN_DISTANCE um away gets a buffer of its own beside the
# pin, and repair then sizes the net behind it.
set added 0
if {[env_var_exists_and_non_empty ECO_PIN_DISTANCE]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      set far 0
      set loads {}
      foreach other [$net getITerms] {
        if {$other eq $iterm || ![$other isInputSignal]} {
          continue
        }
        lappend loads $other
        set load [$other getBBox]
        if {abs([$box xMin] - [$load xMin]) + abs([$box yMin] - [$load yMin]) > $reach} {
          set far 1
        }
      }
      foreach bterm [$net getBTerms] {
        set load [$bterm getBBox]
        if {abs([$box xMin] - [$load xMin]) + abs([$box yMin] - [$load yMin]) > $reach} {
          set far 1
        }
      }
      if {!$far} {
        continue
      }
      set index  [free_index $block eco_out_buffer_%d eco_out_net_%d]
      set buffer [odb::dbInst_create $block $pin_master "eco_out_buffer_$index"]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set input [odb::dbNet_create $block "eco_out_net_$index"]
      $iterm disconnect
      $iterm connect $input
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      incr added
    }
  }
}
puts "eco: $added partition output buffers"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repair reads either the extracted wires (ECO_PARASITICS = extracted) or
# a fresh global route of every signal net (global_route). With the
# extracted wires loaded, a net that an edit touches loses its parasitics and
# the resizer times it with wire-load models (EST-0027): in release-1 the
# top's run net to u_bucket3, behind a new pin buffer, read +18 ps and routed
# at -136 ps. Global routes see such nets, but on the switch they read setup
# about 40 ps better and hold worse than the extracted wires, so its hold
# repair took 1,840 endpoints and moved cells by up to 8 um.
# Detailed routing moves slew and hold again, so the round repairs with
# margins of its own (ECO_SLEW_MARGIN %, ECO_HOLD_MARGIN ps,
# ECO_SETUP_MARGIN ps) where a level sets them.
set parasitics [expr {[env_var_exists_and_non_empty ECO_PARASITICS] ? $::env(ECO_PARASITICS) : "extracted"}]
if {$parasitics ni {extracted global_route}} {
  utl::error FLW 975 "ECO_PARASITICS is $parasitics, not extracted or global_route."
}
set flow_margins [dict create SLEW_MARGIN $::env(SLEW_MARGIN) CAP_MARGIN $::env(CAP_MARGIN)]
foreach {name flow_name} {ECO_SLEW_MARGIN SLEW_MARGIN ECO_CAP_MARGIN CAP_MARGIN ECO_HOLD_MARGIN HOLD_SLACK_MARGIN ECO_SETUP_MARGIN SETUP_SLACK_MARGIN} {
  if {[env_var_exists_and_non_empty $name]} {
    set ::env($flow_name) $::env($name)
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc destroy_signal_wires {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc route_globally {} {
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  set access_args ""
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

proc legalize {} {
  if {$::parasitics eq "global_route"} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    detailed_placement
  }
}

# test_mode is held by case analysis in every mode, so its tree is repaired
# with the port set free, the state in which it switches. Timing repair can
# leave new slew misses, so design repair runs again after it.
proc repair_design_free {} {
  set test_mode [get_ports -quiet test_mode]
  if {[llength $test_mode]} {
    unset_case_analysis $test_mode
  }
  repair_design_helper
  if {[llength $test_mode]} {
    set_case_analysis 0 $test_mode
  }
}

if {$parasitics eq "global_route"} {
  detailed_placement
  destroy_signal_wires $block
  route_globally
  estimate_parasitics -global_routing
  report_state "global route before the repair"
}
repair_design_free
legalize
repair_timing_helper -setup
repair_timing_helper -hold
repair_design_free
legalize
check_placement -verbose
report_state "after the repair"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# An incremental global route on a database read from disk left new pins
# without guides at the top (and the detailed router then crashed), so every
# signal net is routed afresh.
if {$parasitics eq "extracted"} {
  destroy_signal_wires $block
  route_globally
}

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 974 "The ECO round left nets unrouted."
}
filler_placement $::env(FILL_CELLS)
global_connect

# extract_parasitics drops the router's patches, so the database is written
# ahead of the last extraction.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
load_parasitics 5_4_eco_after
report_state "after the round"

# ----------------------------------------------------------------------------
# Touch-up
# ----------------------------------------------------------------------------

# Routing every net again moves slews past the repair's own margin: in
# release-9 the switch's net into place5539/A read 234.6 ps in the round's
# repair and 294.7 ps in sign-off, over the 288 ps that the flow's 10% allows.
# With ECO_TOUCH_UP = 1, pins over the flow's margins on the last extraction
# are repaired, and only the wires of the nets that the repair changed are
# destroyed, with the global router's state still live in this session. The
# round stops if any pin stays over the margin.
# On release-9's switch (switch-slew-1) the repair buffered place5539's net
# and the router kept the other wires, but it still swept the whole block
# (20 minutes at 8 threads), and net5516 (place5518, 43 loads) kept
# 301.55 ps: it was not among the two nets that repair_design found.
proc margin_misses {} {
  # Worst slack over limit at either corner, test_mode free as in repair
  set test_mode [get_ports -quiet test_mode]
  if {[llength $test_mode]} {
    unset_case_analysis $test_mode
  }
  sta::find_timing
  set misses {}
  if {[sta::max_slew_check_slack_limit] < $::env(SLEW_MARGIN) / 100.0} {
    lappend misses [format "slew %.2f of %.2f ps" \
      [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_check_limit]]
  }
  if {[sta::max_capacitance_check_slack_limit] < $::env(CAP_MARGIN) / 100.0} {
    lappend misses [format "capacitance %.2f of %.2f fF" \
      [expr {[sta::max_capacitance_check_limit] - [sta::max_capacitance_check_slack]}] [sta::max_capacitance_check_limit]]
  }
  puts "eco: at the limits, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
  report_check_types -max_slew -max_capacitance -max_count 40
  if {[llength $test_mode]} {
    set_case_analysis 0 $test_mode
  }
  return $misses
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

proc changed_cells {block states} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] || [dict get $states $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# The resizer repairs slew at the session's command scene, the slow one,
# and leaves nets that a port drives. In release-10 the switch's net5516
# (place5518, BUFx10, 43 loads, 26.4 fF of wire) kept 301.55 ps at FF on
# _21185_/B1, a pin that the slow corner reads under the margin, and the
# top's scan_in[19] wire gave wire2106/A 304.8 ps at SS. After the repair,
# every input pin still over the flow's margin at either corner is taken
# with its net: a net that a port drives gets a buffer beside the port for
# all its loads, and any other net a buffer at the centre of the pins over
# the margin and of the loads within ECO_SPLIT_RADIUS um of them, which it
# then drives. Where that would take every load, the buffer takes the pins
# over the margin alone, or if they are all the loads, the farther half.
proc split_slow_nets {block} {
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 982 "ECO_SPLIT_BUFFER $::env(ECO_SPLIT_BUFFER) is no cell of the library."
  }
  set test_mode [get_ports -quiet test_mode]
  if {[llength $test_mode]} {
    unset_case_analysis $test_mode
  }
  # Each pin against its own limit (320 ps for the kit's cells, the views'
  # limit on a partition's pins), as the timer's check lists them.
  sta::find_timing
  sta::with_output_to_variable listing {
    report_check_types -max_slew -max_count 100000
  }
  set share [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}]
  set slow [dict create]
  foreach line [split $listing \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name limit slew]} {
      continue
    }
    if {$slew <= $limit * $share} {
      continue
    }
    if {[catch {sta::find_pin $name} pin] || $pin eq "NULL" || $pin eq ""} {
      catch {sta::find_pin [string map {[ \\[ ] \\]} $name]} pin
    }
    set iterm [expr {$pin eq "NULL" || $pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
      puts [format "eco: %s %.2f ps of %.2f ps, no input pin of a signal net, left as it is" $name $slew $limit]
      continue
    }
    dict lappend slow [[$iterm getNet] getName] $iterm
    puts [format "eco: %s %.2f ps, over %.2f ps of its %.2f ps limit" $name $slew [expr {$limit * $share}] $limit]
  }
  set radius [expr {$::env(ECO_SPLIT_RADIUS) * $dbu}]
  set added 0
  dict for {name over} $slow {
    set net [$block findNet $name]
    set ports [$net getBTerms]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
      set box [[lindex $ports 0] getBBox]
      set taken $loads
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
      set taken {}
      foreach iterm $loads {
        set box [$iterm getBBox]
        foreach pin $over {
          set other [$pin getBBox]
          if {abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin]) <= $radius} {
            lappend taken $iterm
            break
          }
        }
      }
      # Where every load lies within reach, the buffer takes the pins over
      # the margin alone, and where they are all the loads, the half that
      # lies farthest from the driver.
      if {[llength $taken] == [llength $loads]} {
        set taken $over
      }
      if {[llength $taken] == [llength $loads]} {
        set origin [$driver getBBox]
        set ranked {}
        foreach iterm $loads {
          set box [$iterm getBBox]
          lappend ranked [list [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}] $iterm]
        }
        set taken [lmap entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $loads] / 2 - 1}]] {lindex $entry 1}]
      }
      if {[llength $taken] == 0} {
        puts "eco: $name left as it is, a single load"
        continue
      }
      set x 0
      set y 0
      foreach iterm $taken {
        set box [$iterm getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
      }
      set x [expr {$x / [llength $taken]}]
      set y [expr {$y / [llength $taken]}]
    } else {
      puts "eco: $name left as it is, no cell drives it"
      continue
    }
    set index  [free_index $block eco_split_buffer_%d eco_split_net_%d]
    set buffer [odb::dbInst_create $block $master "eco_split_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "eco_split_net_$index"]
    foreach iterm $taken {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts [format "eco: %s split, %d of %d loads behind eco_split_buffer_%d at (%.2f, %.2f) um" \
      $name [llength $taken] [llength $loads] $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr added
  }
  if {[llength $test_mode]} {
    set_case_analysis 0 $test_mode
  }
  puts "eco: $added nets split"
  return $added
}

dict for {name value} $flow_margins {
  set ::env($name) $value
}

# Routing every net again moves timing too, and nothing repaired it after
# the round's last route: in release-12 the top's second round repaired hold
# to +15.0 ps, and its route took 27 ps of wire off the net from
# port_buffer_26309 to u_ring.g_entry[1].stored[25]/SI, which sign-off then
# read at -10.2 ps hold (SS). With ECO_TOUCH_TIMING = 1, setup or hold under
# ECO_TOUCH_SETUP_MARGIN or ECO_TOUCH_HOLD_MARGIN ps on the last extraction
# is repaired in the touch-up as well.
proc timing_misses {} {
  set misses {}
  if {![env_var_equals ECO_TOUCH_TIMING 1]} {
    return $misses
  }
  sta::find_timing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup < $::env(ECO_TOUCH_SETUP_MARGIN)} {
    lappend misses [format "setup %.2f ps" $setup]
  }
  if {$hold < $::env(ECO_TOUCH_HOLD_MARGIN)} {
    lappend misses [format "hold %.2f ps" $hold]
  }
  return $misses
}

set misses [margin_misses]
puts "eco: worst pins over the flow's margins: [expr {[llength $misses] ? [join $misses {, }] : "none"}]"
set timing [timing_misses]
if {[env_var_equals ECO_TOUCH_TIMING 1]} {
  puts "eco: timing under the touch-up's margins ($::env(ECO_TOUCH_SETUP_MARGIN) ps setup, $::env(ECO_TOUCH_HOLD_MARGIN) ps hold): [expr {[llength $timing] ? [join $timing {, }] : "none"}]"
}

# ECO_TOUCH_ROUNDS touch-ups at most (1 unless set) run while a miss stays.
set touch_rounds [expr {[env_var_exists_and_non_empty ECO_TOUCH_ROUNDS] ? $::env(ECO_TOUCH_ROUNDS) : 1}]
set touch_round 0
while {$::env(ECO_TOUCH_UP) == 1 && ([llength $misses] || [llength $timing]) && $touch_round < $touch_rounds} {
  incr touch_round
  puts "eco: touch-up $touch_round of at most $touch_rounds"
  set touch_start [clock seconds]
  remove_fillers

  # The estimates come after the fillers' removal, which in the other order
  # left the resizer refusing its state (EST-0104). Nets that the repair
  # edits then get placement estimates and the others their extracted wires.
  estimate_parasitics -placement
  read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_after.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_after.spef

  set cells_before [cell_states $block]
  set pins_before  [net_pins $block]
  global_route -start_incremental
  repair_design_free
  split_slow_nets $block
  if {[llength $timing]} {
    # The resizer times a net that it edits on placement estimates, and an
    # edit at any of a net's pins routes the whole net again. In top-touch-2
    # one pin swap read +15.2 ps of setup on those estimates and -10.6 ps
    # once routed, on paths through place3328's net (56 loads), whose wire
    # to its far load took 62 ps; the first move tried on it with the net
    # kept was a pin swap at its load _19840_. Nets with more than
    # ECO_TOUCH_KEEP_FANOUT loads are therefore kept as routed (dont_touch)
    # while timing is repaired, so that the resizer keeps their extracted
    # wires and edits around them.
    set kept {}
    if {[env_var_exists_and_non_empty ECO_TOUCH_KEEP_FANOUT]} {
      foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && [llength [$net getITerms]] > $::env(ECO_TOUCH_KEEP_FANOUT) + 1
            && [$net getSigType] eq "SIGNAL"} {
          $net setDoNotTouch 1
          lappend kept $net
        }
      }
      puts "eco: [llength $kept] nets of more than $::env(ECO_TOUCH_KEEP_FANOUT) loads kept as routed"
    }
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_TOUCH_SETUP_MARGIN)
    set ::env(HOLD_SLACK_MARGIN)  $::env(ECO_TOUCH_HOLD_MARGIN)
    if {[llength $kept]} {
      # A pin swap, a clone or a buffer removal at a kept net stops the
      # database (ODB-0372, a dont_touch net's pin disconnected).
      repair_timing_helper -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    } else {
      repair_timing_helper -setup
    }
    foreach net $kept {
      $net setDoNotTouch 0
    }
    # Hold buffers go at the loads, which a kept net would refuse.
    repair_timing_helper -hold
  }

  # Only new and resized cells may move
  set edited [dict create]
  foreach inst [changed_cells $block $cells_before] {
    dict set edited [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved
  set moved    [changed_cells $block $cells_before]
  set rerouted [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: touch-up edited [llength $moved] cells, [dict size $rerouted] nets to route again"
  global_route -end_incremental

  # A pin without an access point (DRT-1231) can stop the router on a net
  # that the repair left alone. The nets named in the message lose their
  # wires too and the route runs once more.
  set touch_drc $::env(REPORTS_DIR)/5_4_eco_touch_up_drc.rpt
  if {[catch {detailed_route -output_drc $touch_drc -verbose 1 {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set named 0
    foreach word [regexp -all -inline {[^\s'"]+} $message] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr named
      }
    }
    if {$named == 0} {
      error $message
    }
    puts "eco: DRT-1231, wires of $named more nets destroyed"
    detailed_route -output_drc $touch_drc -verbose 1 {*}$route_args
  }
  if {![design_is_routed]} {
    utl::error FLW 977 "The touch-up left nets unrouted."
  }
  if {![file exists $touch_drc]} {
    utl::error FLW 978 "The touch-up's route wrote no violation report ($touch_drc)."
  }
  if {[file size $touch_drc] > 0} {
    utl::error FLW 979 "The touch-up's route left violations ($touch_drc)."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  load_parasitics 5_4_eco_after
  report_state "after the touch-up"
  set misses [margin_misses]
  set timing [timing_misses]
  puts "eco: touch-up took [expr {[clock seconds] - $touch_start}] s"
}
# Sign-off judges the limits themselves; a margin still missed is reported,
# and the README gives the worst slew of each level.
if {$touch_round > 0 && [llength $misses]} {
  utl::warn FLW 981 "Pins stay over the flow's margins after the touch-up: [join $misses {, }]."
}
if {$touch_round > 0 && [llength $timing]} {
  utl::warn FLW 984 "Timing stays under the touch-up's margins: [join $timing {, }]."
}
