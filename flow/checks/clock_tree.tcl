# ============================================================================
# clock_tree.tcl : insertion, skew and clock slew across both levels
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/common.tcl
source $checks_dir/flat_load.tcl

# Limits of the specification, in ps, by clock branch
set limits {
  clk     {insertion 590 skew 100}
  axi_clk {insertion 710 skew 100}
}

# The divided branch starts at the clock divider's gate. In shift the gate
# is held open and axi_clk is not defined, but its sinks keep their branch.
set divider [get_pins -quiet -hierarchical *u_clock_div*/GCLK]
if {[llength $divider] != 1} {
  error "[llength $divider] clock divider gate outputs, not one"
}

# ============================================================================
# Sinks
# ============================================================================

# Flop and SRAM clock pins across both levels. Clock gates are not sinks.
set sinks [all_registers -clock_pins]
set macros 0
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
    incr macros
  }
}
puts "clock_tree: [llength $sinks] sinks, $macros of them SRAM clock pins"
if {$macros != 32} {
  error "$macros SRAM clock pins among the sinks, not 32"
}

# Active edge of a sink, from its clock-to-output arc
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges  [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# ============================================================================
# Arrivals
# ============================================================================

# Latency is the arrival at the sink's active edge less the time of the
# source edge that launched it, late (max) arrivals throughout. It includes
# the driving cell that the SDC puts on the clk port (30 to 50 ps at SS), as
# report_clock_latency does. Each path tag names its clock and source edge.
# Arrivals are searched on demand, and a slack query runs the search over
# the whole graph.
worst_slack -max

set tree_pins      {}
set arrivals       {}
set untimed        {}
set sram_latencies {}
set register_latencies {}
foreach pin $sinks {
  set name   [get_full_name $pin]
  set active [active_edge $pin]
  if {$active eq ""} {
    lappend untimed $name
    continue
  }
  set vertex  [lindex [$pin vertices] 0]
  set paths   [$vertex path_iterator $active max]
  set latency ""
  set worst   ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      continue
    }
    if {$kind ne "prop"} {
      error "$name has an ideal clock"
    }
    set edge  [expr {$mark eq "^" ? "rise" : "fall"}]
    set value [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {$latency eq "" || $value > $latency} {
      set latency $value
      set worst   $path
    }
  }
  $paths finish
  if {$latency eq ""} {
    lappend untimed $name
    continue
  }

  set pins   [$worst pins]
  set branch [expr {[lsearch -exact $pins $divider] >= 0 ? "axi_clk" : "clk"}]
  dict lappend arrivals $branch [list $latency $name]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
    lappend sram_latencies $latency
  } else {
    dict lappend register_latencies $branch $latency
  }
  foreach tree_pin $pins {
    dict set tree_pins $tree_pin $branch
  }
}
verdict "sinks $mode $corner" [expr {[llength $untimed] == 0}] \
  [expr {[llength $untimed] ? "[llength $untimed] without a clock arrival, first [join [lrange $untimed 0 4] {, }]" : "every sink has a propagated clock"}]

# ============================================================================
# Insertion and skew
# ============================================================================

dict for {branch limit} $limits {
  if {![dict exists $arrivals $branch]} {
    verdict "$branch $mode $corner" 0 "no sink found on this branch"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $branch]]
  lassign [lindex $sorted 0]   early early_pin
  lassign [lindex $sorted end] late  late_pin
  set insertion [dict get $limit insertion]
  set skew      [dict get $limit skew]
  verdict "insertion $branch $mode $corner" [expr {$late <= $insertion}] \
    [format "%.1f ps at %s (limit %d), %d sinks" $late $late_pin $insertion [llength $sorted]]
  verdict "skew $branch $mode $corner" [expr {$late - $early <= $skew}] \
    [format "%.1f ps, from %.1f ps at %s (limit %d)" [expr {$late - $early}] $early $early_pin $skew]
}

dict for {branch latencies} $register_latencies {
  set latencies [lsort -real $latencies]
  puts [format "clock_tree: %s register clock pins from %.1f to %.1f ps" $branch [lindex $latencies 0] [lindex $latencies end]]
}
if {[llength $sram_latencies]} {
  set sram_latencies [lsort -real $sram_latencies]
  puts [format "clock_tree: SRAM clock pins from %.1f to %.1f ps" [lindex $sram_latencies 0] [lindex $sram_latencies end]]
}

# ============================================================================
# Clock slew
# ============================================================================

# Limits from set_max_transition -clock_path in the SDC, by clock
set slew_limits {}
foreach call $::clock_slew_limits {
  set positional {}
  foreach word $call {
    if {![string match -* $word]} {
      lappend positional $word
    }
  }
  lassign $positional value objects
  foreach clock [get_clocks -quiet $objects] {
    set name [get_name $clock]
    if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
      dict set slew_limits $name $value
    }
  }
}

if {[dict size $slew_limits] == 0} {
  puts "clock_tree: the SDC sets no clock-path transition limit (set_max_transition -clock_path), so clock slew is not judged here"
} else {
  # In shift the divided branch runs on clk, and takes clk's limit.
  set over  {}
  set count 0
  set worst 0.0
  dict for {pin branch} $tree_pins {
    set clock [expr {[dict exists $slew_limits $branch] ? $branch : "clk"}]
    if {![dict exists $slew_limits $clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr count
    set worst [expr {max($worst, $slew)}]
    if {$slew > [dict get $slew_limits $clock]} {
      lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
  }
  verdict "clock_slew $mode $corner" [expr {$count > 0 && [llength $over] == 0}] \
    [format "%d clock-tree pins, worst %.1f ps, limits %s%s" $count $worst $slew_limits \
      [expr {[llength $over] ? ", [llength $over] over: [join [lrange $over 0 4] {, }]" : ""}]]
}

finish clock_tree
