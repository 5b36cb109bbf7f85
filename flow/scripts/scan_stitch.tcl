# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set chains $::env(SCAN_CHAINS)
set limit  500

# Scan flops
# Flops clocked through an instance that SCAN_OWN_CLOCK names (the AXI4-Lite
# clock gate at the top) take the last SCAN_OWN_CHAINS chains, so no chain
# mixes the two clocks.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set own_pattern ""
set own_chains  0
if {[info exists ::env(SCAN_OWN_CLOCK)]} {
  set own_pattern $::env(SCAN_OWN_CLOCK)
  set own_chains  $::env(SCAN_OWN_CHAINS)
}
set flops {}
set own   {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source $inst]
  if {$own_pattern ne "" && $source ne "" && [string match $own_pattern [$source getName]]} {
    lappend own $inst
  } else {
    lappend flops $inst
  }
}
if {$own_pattern ne "" && [llength $own] == 0} {
  utl::error FLW 943 "No scan flop is clocked through $own_pattern."
}

# Serpentine order
# The bands cross the longer side of the core, so each chain takes a compact
# stretch of it. A band sqrt(3 A / F) wide balances the zigzag inside a band
# against the step along it.
proc serpentine {flops core dbu} {
  set width  [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  set band   [expr {sqrt(3.0 * $width * $height / max([llength $flops], 1))}]
  set keyed  {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set x [expr {double($x - [$core xMin]) / $dbu}]
    set y [expr {double($y - [$core yMin]) / $dbu}]
    if {$width >= $height} {
      set index [expr {int($x / $band)}]
      set key   [expr {$index % 2 ? $height - $y : $y}]
    } else {
      set index [expr {int($y / $band)}]
      set key   [expr {$index % 2 ? $width - $x : $x}]
    }
    lappend keyed [list $index $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Chain members
proc split_chains {order chains limit} {
  set count  [llength $order]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $limit} {
    utl::error FLW 940 "$count scan flops need chains of $length, above $limit."
  }
  set members {}
  for {set c 0} {$c < $chains} {incr c} {
    lappend members [lrange $order [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
  }
  return $members
}

set members [split_chains [serpentine $flops $core $dbu] [expr {$chains - $own_chains}] $limit]
if {$own_chains > 0} {
  lappend members {*}[split_chains [serpentine $own $core $dbu] $own_chains $limit]
}
set count [expr {[llength $flops] + [llength $own]}]

# Port net
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Dead driver sweep
# Removes a net that nothing reads, with its driver, and walks back through
# the driver's inputs. This takes out the buffer and the tie cell that held
# scan_out low.
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}

# Port buffers
# The flow buffers its ports before the chains exist, and skips inputs held
# by case analysis, so each scan input, and test_mode and scan_en, get a
# buffer of their own here where their loads are not buffered yet.
proc port_buffered {block name master} {
  set net    [port_net $block $name]
  set loads  [$net getITerms]
  set bare   [expr {[llength $loads] == 0}]
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    return $net
  }
  set index  [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
  set box    [[$block findBTerm $name] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "port_buffer_net_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach name {test_mode scan_en} {
  if {[$block findBTerm $name] ne "NULL"} {
    port_buffered $block $name [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  }
}

# Stitch
# A chain inverts at each stage, because SDFHx* has only QN.
set map [open $::env(REPORTS_DIR)/scan_map.rpt w]
puts $map [format "%-5s  %-12s  %-12s  %6s  %-44s  %s" chain input output length first last]
for {set c 0} {$c < $chains} {incr c} {
  set chain [lindex $members $c]
  if {[llength $chain] == 0} {
    utl::error FLW 942 "Chain $c has no flops."
  }

  set source [port_buffered $block "scan_in\[$c\]" $port_buffer]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # The last flop's QN also feeds its own logic, so the port gets a buffer
  # of its own.
  set output [$block findBTerm "scan_out\[$c\]"]
  set tied   [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    sweep $tied
  }
  set last   [lindex $chain end]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$c"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "scan_out_$c"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net

  set first [string map {\\ ""} [[lindex $chain 0] getName]]
  set last  [string map {\\ ""} [[lindex $chain end] getName]]
  puts $map [format "%-5d  %-12s  %-12s  %6d  %-44s  %s" $c "scan_in\[$c\]" "scan_out\[$c\]" [llength $chain] $first $last]
}
close $map
puts "scan_stitch: $count flops in $chains chains, [llength $own] of them on the last $own_chains"

# Test input trees
source [file join [file dirname [info script]] fanout_tree.tcl]

# Input port buffers at their pins
if {[env_var_equals PORT_BUFFERS_AT_PINS 1]} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
