# ============================================================================
# sram_paths.tcl : functional SRAM path slack in the bucket partition
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/common.tcl

# Limit of the specification, in func at SS
set corner      SS
set mode        func
set slack_limit 40.0
puts "sram_paths: a2a_bucket, mode $mode, corner $corner"

# ============================================================================
# Design
# ============================================================================

read_corner_libraries $corner
read_verilog [input_file [setting CHECK_BUCKET_NETLIST]]
link_design a2a_bucket
check_linked

set spef [spef_file CHECK_BUCKET_SPEF $corner]
if {$spef eq ""} {
  lappend ::estimates "no parasitics"
} else {
  read_parasitics $spef
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built  1
source [input_file [setting CHECK_BUCKET_SDC]]
set_propagated_clock [all_clocks]

# The SDC asked for arrivals before its set_load, so the reduced nets are
# rebuilt from the SPEF once more.
if {$spef ne ""} {
  read_parasitics $spef
  check_annotation
}
check_constrained

# ============================================================================
# Paths into and out of each macro
# ============================================================================

# In func the collar select is held at functional by the SDC, so these are
# the functional paths through the collar multiplexers.
set macros [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
if {[llength $macros] != 8} {
  error "[llength $macros] fakeram_256x64 macros, not 8"
}

proc worst_end {args} {
  set ends [sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  set best [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$best slack]} {
      set best $end
    }
  }
  return $best
}

foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
  set inputs  [get_pins $macro/* -filter "direction == input && name != clk"]
  set outputs [get_pins $macro/* -filter "direction == output"]
  foreach {side selection} [list in [list -to $inputs] out [list -through $outputs]] {
    set end [worst_end {*}$selection]
    if {$end eq ""} {
      verdict "$side $macro" 0 "no timed path"
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set pin   [get_full_name [[$end path] pin]]
    verdict "$side $macro" [expr {$slack >= $slack_limit}] \
      [format "%+.1f ps at %s (limit %+.0f)" $slack $pin $slack_limit]
  }
}

# Worst paths in full
set reports [setting CHECK_REPORT_DIR]
file mkdir $reports
file delete $reports/sram_paths.rpt
foreach {side selection} [list in [list -to [get_pins -of_objects $macros -filter "direction == input && name != clk"]] \
                               out [list -through [get_pins -of_objects $macros -filter "direction == output"]]] {
  report_checks -path_delay max {*}$selection -group_path_count 4 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $reports/sram_paths.rpt
}

finish sram_paths
