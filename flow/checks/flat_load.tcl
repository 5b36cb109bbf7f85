# ============================================================================
# flat_load.tcl : whole block, flat across both levels, in one corner
# ============================================================================

set corner [setting CHECK_CORNER]
set mode   [setting CHECK_MODE]
puts "flat: dobelet_a2a, mode $mode, corner $corner"

read_corner_libraries $corner

# ============================================================================
# Netlists
# ============================================================================

read_verilog [input_file [setting CHECK_BUCKET_NETLIST]]
read_verilog [input_file [setting CHECK_SWITCH_NETLIST]]
read_verilog [input_file [setting CHECK_TOP_NETLIST]]
link_design dobelet_a2a
check_linked

# Partitions linked to their own netlists
set partitions {
  u_bucket0 a2a_bucket
  u_bucket1 a2a_bucket
  u_bucket2 a2a_bucket
  u_bucket3 a2a_bucket
  u_switch  a2a_switch
}
set wrong {}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
    lappend wrong $instance
  }
}
verdict partitions [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "not linked to their netlists: [join $wrong {, }]" : "[expr {[llength $partitions] / 2}] partitions linked to their netlists"}]

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF goes first. Read after a partition's, it replaces the
# partition's half of every net that crosses the boundary, which then loses
# its wire load.
set spef_top    [spef_file CHECK_TOP_SPEF    $corner]
set spef_bucket [spef_file CHECK_BUCKET_SPEF $corner]
set spef_switch [spef_file CHECK_SWITCH_SPEF $corner]
proc read_flat_parasitics {} {
  global spef_top spef_bucket spef_switch
  if {$spef_top ne ""} {
    read_parasitics $spef_top
  }
  if {$spef_bucket ne ""} {
    foreach instance {u_bucket0 u_bucket1 u_bucket2 u_bucket3} {
      read_parasitics $spef_bucket -path $instance
    }
  }
  if {$spef_switch ne ""} {
    read_parasitics $spef_switch -path u_switch
  }
}
foreach {level file} [list dobelet_a2a $spef_top a2a_bucket $spef_bucket a2a_switch $spef_switch] {
  puts "flat: $level parasitics [expr {$file eq "" ? "none" : $file}]"
  if {$file eq ""} {
    lappend ::estimates "no parasitics for $level"
  }
}
read_flat_parasitics

# ============================================================================
# Constraints
# ============================================================================

# Clock-path slew limits, for the clock tree check
set ::clock_slew_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built  1
source [input_file [setting CHECK_TOP_SDC]]
foreach sdc [setting CHECK_FLAT_SDC] {
  source [input_file $sdc]
}
set_propagated_clock [all_clocks]

# The SDC asked for arrivals while choosing its reference pins, and the
# timer keeps the reduced nets of that moment, which miss the later
# set_load. Reading the parasitics again rebuilds them. A second read of a
# partition's SPEF adds to nets that the timer has not reduced yet, and
# doubled their capacitance under constraints that ask for no arrival, so
# the timer is updated first.
sta::worst_slack_cmd max
read_flat_parasitics

if {$spef_top ne "" || $spef_bucket ne "" || $spef_switch ne ""} {
  check_annotation
}
