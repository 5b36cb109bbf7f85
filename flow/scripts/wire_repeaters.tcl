# ============================================================================
# wire_repeaters.tcl : repeaters on long routed wires with a single load
# ============================================================================

# Runs on the top after its second ECO round (top.mk). The rounds' repairs
# time a net that they edit on placement estimates, which take the straight
# line between its pins, and the touch-up's split (eco.tcl) buffers a net's
# far loads, which leaves a net with one load as it is. In release-16 the
# touch-up left four nets of u_count, each from a BUFx6f in the channel
# south of u_switch (y = 150 to 156 um) to one OR3x1 input in the channel
# north of it (y = 204 um), over the flow's slew margin, and sign-off failed
# the top on two of them: _24547_/B read 392.8 ps at SS (net3228) and
# _26821_/B 342.7 ps (net3222), against 320 ps. net3228's route ran 83 um
# west on M2 at y = 158.5 um, 47 um north past the west end of u_switch and
# 58 um east on M4: about 195 um, where the estimate saw 78 um.
#
# Here each net whose one load is over the flow's margin (SLEW_MARGIN, at
# either corner, test_mode free) on the extracted wires gets a buffer
# (ECO_SPLIT_BUFFER) on its routed path, at the point of the route that lies
# farthest from both the driver and the load (the largest of the smaller
# Manhattan distance to each). Only the buffers move in legalisation, and
# only the nets that they cut lose their wires and are routed again.
# A pin still over the margin afterwards is reported; sign-off judges the
# limits.
#
# ECO_INPUT names the database (5_4_eco.odb) and ECO_SPEF its extraction
# (5_4_eco_after.spef); the result is 5_4_repeaters.odb and .sdc.

source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_4_repeaters_empty.sdc w]
load_design $::env(ECO_INPUT) 5_4_repeaters_empty.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 990 "ECO_SPLIT_BUFFER $::env(ECO_SPLIT_BUFFER) is no cell of the library."
}

# The fillers hold no signal wire, and the buffers need their sites.
remove_fillers
define_process_corner -ext_model_index 0 X

# extract_parasitics drops the router's patches from the database, and a
# detailed route that then reads it sees them missing: on release-16's top,
# extracted in the session, the route stood at 227,396 violations a fifth
# of the way through its first pass with only the cut nets to route. The
# repeaters are therefore chosen on ECO_SPEF, the extraction that the
# second round made of its database after writing it, and the session
# extracts only after writing its own.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_SPEF)
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# One extraction serves both corners, as sign-off reads one rule set.
proc load_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

proc report_state {label} {
  puts "repeaters: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before"

# Input pins over the flow's margin at either corner, test_mode free as in
# the repairs, each with its limit and slew (ps), by net.
proc slow_pins {block} {
  set test_mode [get_ports -quiet test_mode]
  if {[llength $test_mode]} {
    unset_case_analysis $test_mode
  }
  sta::find_timing
  sta::with_output_to_variable listing {
    report_check_types -max_slew -max_count 100000
  }
  if {[llength $test_mode]} {
    set_case_analysis 0 $test_mode
  }
  set share [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}]
  set slow [dict create]
  set parsed 0
  foreach line [split $listing \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name limit slew]} {
      continue
    }
    incr parsed
    if {$slew <= $limit * $share} {
      continue
    }
    if {[catch {sta::find_pin $name} pin] || $pin eq "NULL" || $pin eq ""} {
      catch {sta::find_pin [string map {[ \\[ ] \\]} $name]} pin
    }
    set iterm [expr {$pin eq "NULL" || $pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 991 "The slew listing names $name, which is no pin of a net."
    }
    dict lappend slow [[$iterm getNet] getName] [list $iterm $limit $slew]
  }
  if {$parsed == 0} {
    utl::error FLW 992 "The slew listing held no pin."
  }
  return $slow
}

# Points of a net's routed wire, as segments {x1 y1 x2 y2} in dbu. A via
# keeps the point; a new path, junction or short starts afresh.
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lappend segments [list {*}$last $x $y]
      }
      set last [list $x $y]
    }
  }
  return $segments
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point of the segments, sampled every um, whose smaller Manhattan
# distance to the two pins is largest, with that distance.
proc far_point {segments a b dbu} {
  lassign $a ax ay
  lassign $b bx by
  set best -1
  set point {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set steps [expr {max(1, (abs($x2 - $x1) + abs($y2 - $y1)) / $dbu)}]
    for {set i 0} {$i <= $steps} {incr i} {
      set x [expr {$x1 + ($x2 - $x1) * $i / $steps}]
      set y [expr {$y1 + ($y2 - $y1) * $i / $steps}]
      set d [expr {min(abs($x - $ax) + abs($y - $ay), abs($x - $bx) + abs($y - $by))}]
      if {$d > $best} {
        set best $d
        set point [list $x $y]
      }
    }
  }
  return [list $point $best]
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

set slow [slow_pins $block]
set plan {}
dict for {name pins} $slow {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach entry $pins {
    lassign $entry iterm limit slew
    puts [format "repeaters: %s/%s %.2f ps of %.2f ps on %s (%d loads)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slew $limit $name [llength $loads]]
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0 || $driver eq ""
      || [[[$driver getInst] getMaster] isBlock] || [$net getSigType] ne "SIGNAL"} {
    puts "repeaters: $name left as it is: not one cell driving one load"
    continue
  }
  set load [lindex $loads 0]
  lassign [far_point [wire_segments $net] [centre $driver] [centre $load] $dbu] point distance
  if {$point eq ""} {
    puts "repeaters: $name left as it is: no routed wire"
    continue
  }
  lappend plan [list $net $load $point]
  puts [format "repeaters: %s gets a buffer at (%.2f, %.2f) um, %.1f um from its nearer pin" $name \
    [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}] [expr {double($distance) / $dbu}]]
}

if {[llength $plan]} {
  global_route -start_incremental
  set added {}
  set index 0
  foreach entry $plan {
    lassign $entry net load point
    while {[$block findInst "wire_repeater_$index"] ne "NULL" || [$block findNet "wire_repeater_net_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "wire_repeater_$index"]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "wire_repeater_net_$index"]
    $load disconnect
    $load connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend added $buffer
    foreach touched [list $net $output] {
      if {[$touched getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched getWire]
      }
    }
    incr index
  }

  # Only the buffers move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach buffer $added {
    lassign [$buffer getLocation] x y
    puts [format "repeaters: %s placed at (%.2f, %.2f) um" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  global_route -end_incremental

  # The cut nets need guides of their own. The other nets keep theirs, so
  # that the router can take up a neighbour where it must: with only the
  # cut nets' guides kept, the route of release-16's top (repeaters-1)
  # kept 49 violations from its second pass on.
  foreach entry $plan {
    foreach net [list [lindex $entry 0] [[lindex $entry 1] getNet]] {
      if {[llength [$net getGuides]] == 0} {
        utl::error FLW 997 "The incremental global route left [$net getName] without guides."
      }
    }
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
  set drc $::env(REPORTS_DIR)/5_4_repeaters_drc.rpt
  # A pin without an access point (DRT-1231) can stop the router on a net
  # that the edit left alone: those nets lose their wires too, once.
  if {[catch {detailed_route -output_drc $drc -verbose 1 {*}$route_args} message]} {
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
    puts "repeaters: DRT-1231, wires of $named more nets destroyed"
    detailed_route -output_drc $drc -verbose 1 {*}$route_args
  }
  if {![design_is_routed]} {
    utl::error FLW 993 "The repeaters' route left nets unrouted."
  }
  if {![file exists $drc]} {
    utl::error FLW 994 "The repeaters' route wrote no violation report ($drc)."
  }
  if {[file size $drc] > 0} {
    utl::error FLW 995 "The repeaters' route left violations ($drc)."
  }
}
puts "repeaters: [llength $plan] buffers added"
filler_placement $::env(FILL_CELLS)
global_connect

# extract_parasitics drops the router's patches, so the database is written
# ahead of the last extraction.
orfs_write_db $::env(RESULTS_DIR)/5_4_repeaters.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_repeaters.sdc
load_parasitics 5_4_repeaters_after
report_state "after"
# Sign-off judges the limits themselves; a net still over the margin is
# reported.
set left [slow_pins $block]
dict for {name pins} $left {
  foreach entry $pins {
    lassign $entry iterm limit slew
    puts [format "repeaters: still over the margin: %s/%s %.2f ps of %.2f ps on %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slew $limit $name]
  }
}
if {[dict size $left]} {
  utl::warn FLW 996 "Pins stay over the flow's slew margin on [dict size $left] nets."
}
