# ============================================================================
# hold_buffers.tcl : hold buffers of the final levels, by class
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/common.tcl

set levels [list \
  a2a_bucket  4 CHECK_BUCKET_DB \
  a2a_switch  1 CHECK_SWITCH_DB \
  dobelet_a2a 1 CHECK_TOP_DB]
set partitions {a2a_bucket a2a_switch}
set classes    {scan_link port partition_boundary macro_input other}
set physical   {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}

# ============================================================================
# Netlist tracing
# ============================================================================

# repair_timing names its hold buffers hold*. The kit's delay cells (HB*)
# count as hold buffers under any name.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

# Signal input and output of a buffer
proc buffer_pins {inst} {
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Pin or port as its kind (input or output for a port; partition, macro or
# cell for an instance pin), its name, and for a cell its instance, master
# and pin
proc terminal {object} {
  if {[string match *dbBTerm $object]} {
    set kind [expr {[$object getIoType] eq "INPUT" ? "input" : "output"}]
    return [list $kind [$object getName]]
  }
  set inst   [$object getInst]
  set master [$inst getMaster]
  set pin    [[$object getMTerm] getName]
  set name   "[$inst getName]/$pin"
  if {[$master getName] in $::partitions} {
    return [list partition $name]
  }
  if {[$master isBlock]} {
    return [list macro $name]
  }
  return [list cell $name $inst [$master getName] $pin]
}

# Real source of a net, back through buffers: the terminal and the hold
# buffers passed, or an empty terminal for an undriven net
proc chain_source {net} {
  set passed 0
  set steps  0
  while {$net ne "NULL" && [incr steps] < 10000} {
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match *dbBTerm $driver] || ![is_buffer [$driver getInst]]} {
      return [list [terminal $driver] $passed]
    }
    set inst [$driver getInst]
    if {[is_hold_buffer $inst]} {
      incr passed
    }
    set net [[lindex [buffer_pins $inst] 0] getNet]
  }
  return [list {} $passed]
}

# Real sinks of a net, forward through buffers
proc chain_sinks {net} {
  set sinks {}
  set seen  {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [terminal $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [[lindex [buffer_pins [$iterm getInst]] 1] getNet]
      } else {
        lappend sinks [terminal $iterm]
      }
    }
  }
  return $sinks
}

# Class of a hold buffer from its chain's source and its own sinks. The
# classes are tried in order, so a chain from a scan_in port to an SI pin
# is a scan link.
proc classify {source sinks} {
  set kinds {}
  set scan  0
  foreach sink $sinks {
    lassign $sink kind name inst master pin
    lappend kinds $kind
    if {$kind eq "cell" && [string match SDFH* $master] && $pin eq "SI"} {
      set scan 1
    }
  }
  set origin [lindex $source 0]
  if {$origin eq "" || [llength $sinks] == 0} {
    return ""
  }
  if {$scan} {
    return scan_link
  }
  if {$origin eq "input" || "output" in $kinds} {
    return port
  }
  if {$origin eq "partition" || "partition" in $kinds} {
    return partition_boundary
  }
  if {"macro" in $kinds} {
    return macro_input
  }
  return other
}

# Kinds of sink that lie one gate beyond a chain's cell sinks
proc next_kinds {sinks} {
  set kinds {}
  foreach sink $sinks {
    lassign $sink kind name inst
    if {$kind ne "cell"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach next [chain_sinks [$iterm getNet]] {
          lappend kinds [lindex $next 0]
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

# ============================================================================
# Levels
# ============================================================================

set block_counts [dict create]
foreach class [concat $classes all links across] {
  dict set block_counts $class 0
}

foreach {level copies setting} $levels {
  set path [setting $setting]
  if {![file isfile $path] || [file size $path] == 0} {
    verdict $level 0 "database $path is missing or empty"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    verdict $level 0 "$path holds [$block getName], not $level"
    odb::dbDatabase_destroy $db
    continue
  }

  # Hold buffers by class
  set counts [dict create]
  foreach class $classes {
    dict set counts $class 0
  }
  set ahead        {macro 0 output 0 partition 0}
  set masters      [dict create]
  set unclassified {}
  set cells        0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni $physical} {
      incr cells
    }
    if {![is_hold_buffer $inst]} {
      continue
    }
    dict incr masters [$master getName]
    if {![is_buffer $inst]} {
      lappend unclassified "[$inst getName] ([$master getName], no buffer)"
      continue
    }
    lassign [buffer_pins $inst] input output
    set source [lindex [chain_source [$input getNet]] 0]
    set sinks  [chain_sinks [$output getNet]]
    set class  [classify $source $sinks]
    if {$class eq ""} {
      lappend unclassified "[$inst getName] ([expr {[llength $source] ? [lindex $source 1] : "undriven"}], [plural [llength $sinks] sink])"
      continue
    }
    dict incr counts $class
    if {$class eq "other"} {
      foreach kind [next_kinds $sinks] {
        if {[dict exists $ahead $kind]} {
          dict incr ahead $kind
        }
      }
    }
  }
  set buffers [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $unclassified]}]
  if {$cells == 0} {
    verdict $level 0 "no cells in $path"
    odb::dbDatabase_destroy $db
    continue
  }

  # Scan links between two flops, and whether the flops share a clock leaf
  set links        0
  set across       0
  set across_holds 0
  set same_holds   0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    lassign [chain_source [$scan_in getNet]] source passed
    lassign $source kind name flop master pin
    if {$kind ne "cell" || ![string match SDFH* $master]} {
      continue
    }
    set previous [$flop findITerm CLK]
    incr links
    if {[$previous getNet] ne [[$inst findITerm CLK] getNet]} {
      incr across
      incr across_holds $passed
    } else {
      incr same_holds $passed
    }
  }

  # Table of the level
  set notes {}
  foreach {kind label} {macro "an SRAM macro pin" output "an output port" partition "a partition pin"} {
    if {[dict get $ahead $kind]} {
      lappend notes "[dict get $ahead $kind] one gate ahead of $label"
    }
  }
  puts "hold_buffers: $level, $path"
  puts [format "  %-20s  %7s  %6s" class buffers share]
  foreach class $classes {
    set count [dict get $counts $class]
    set line [format "  %-20s  %7d  %5.1f%%  %s" [string map {_ " "} $class] $count \
      [expr {$buffers ? 100.0 * $count / $buffers : 0.0}] [expr {$class eq "other" ? [join $notes {, }] : ""}]]
    puts [string trimright $line]
    dict incr block_counts $class [expr {$copies * $count}]
  }
  puts [format "  %-20s  %7d  %6s  %.1f%% of %d standard cells without fill and taps (%s)" all $buffers "" \
    [expr {100.0 * $buffers / $cells}] $cells [join [lmap {name count} $masters {string cat $name " " $count}] {, }]]
  puts [format "hold_buffers: %s, %d scan links between two flops, %d across clock leaves with %d hold buffers, %d on one leaf with %d" \
    $level $links $across $across_holds [expr {$links - $across}] $same_holds]
  dict incr block_counts all    [expr {$copies * $buffers}]
  dict incr block_counts links  [expr {$copies * $links}]
  dict incr block_counts across [expr {$copies * $across}]

  verdict $level [expr {[llength $unclassified] == 0}] \
    [expr {[llength $unclassified] ? "[plural [llength $unclassified] {hold buffer}] not classified ([name_list $unclassified])" \
                                    : "[plural $buffers {hold buffer}] classified"}]
  odb::dbDatabase_destroy $db
}

# ============================================================================
# Whole block
# ============================================================================

# Each bucket partition copy counts, so the bucket's buffers count four times.
puts [format "hold_buffers: total over the block (four bucket copies): %s, all %d; %d scan links, %d across clock leaves" \
  [join [lmap class $classes {format "%s %d" [string map {_ " "} $class] [dict get $block_counts $class]}] {, }] \
  [dict get $block_counts all] [dict get $block_counts links] [dict get $block_counts across]]

finish hold_buffers
