# ============================================================================
# place_report.tcl : placed timing at SS by mode, sizes and picture
# ============================================================================

# Slow corner only
# With one corner loaded, every figure below is the SS one.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb

set mode $::env(REPORT_MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/place_$mode.rpt w]

# Slack
puts $report "mode $mode, corner SS, ideal clocks, placement parasitics"
puts $report [format "setup wns          %10.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "setup tns          %10.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "failing endpoints  %10d" [sta::endpoint_violation_count max]]
puts $report ""

# Worst paths
# Each line gives the path's logic levels (cells after the launching flop)
# and how its delay splits between cells and wires.
puts $report [format "%8s  %6s  %8s  %8s  %-50s  %s" slack levels cells wires startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set levels     -1
  set cell_delay 0.0
  set wire_delay 0.0
  set previous   ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delta [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $delta}]
        incr levels
      } else {
        set wire_delay [expr {$wire_delay + $delta}]
      }
    }
    set previous         $pin
    set previous_arrival $arrival
  }
  puts $report [format "%8.1f  %6d  %8.1f  %8.1f  %-50s  %s" [get_property $path slack] $levels \
    $cell_delay $wire_delay [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""
close $report

# SRAM paths
# The specification asks for 40 ps of setup slack on the paths into and out
# of the macros. report_checks reads them, because the path properties of an
# end on a macro pin crash this OpenSTA.
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $sram_cells] > 0} {
  set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
  report_checks -path_delay max -to $sram_inputs -format end >> $::env(REPORTS_DIR)/place_$mode.rpt
  report_checks -path_delay max -from $sram_cells -format end >> $::env(REPORTS_DIR)/place_$mode.rpt
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/place_$mode.rpt

# Sizes
# Taps and fill are counted apart, as sign-off counts them.
if {$mode eq "func"} {
  set cells     0
  set taps      0
  set flops     0
  set gates     0
  set slvt      0
  set cell_area 0.0
  set macros    0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    incr cells
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
    if {[string match ICG* [$master getName]]} {
      incr gates
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  set sizes [open $::env(REPORTS_DIR)/place_sizes.rpt w]
  puts $sizes [format "cells        %8d  (taps %d apart)" $cells $taps]
  puts $sizes [format "scan flops   %8d" $flops]
  puts $sizes [format "clock gates  %8d" $gates]
  puts $sizes [format "SLVT cells   %8d  %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $sizes [format "cell area    %8.1f um2" $cell_area]
  puts $sizes [format "macro area   %8.1f um2" $macros]
  puts $sizes [format "core         %8.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $sizes [format "utilization  %8.1f%%" [expr {100.0 * ($cell_area + $macros) / $core_area}]]
  close $sizes

  # Picture
  save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(WORK_HOME)/$::env(DESIGN_NAME)_place.png

  # Congestion
  # A global route of the placed cells gives the overflow that the router
  # expects, before the clock tree.
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt -verbose
}
