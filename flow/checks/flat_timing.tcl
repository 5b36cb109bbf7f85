# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one corner
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/common.tcl
source $checks_dir/flat_load.tcl

check_constrained

set reports [setting CHECK_REPORT_DIR]
file mkdir $reports
set digits 1

# ============================================================================
# Slack
# ============================================================================

# An empty timing graph gives an infinite slack, which is no pass.
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set ends  [llength [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]]
  set timed [expr {abs($slack) < 1e9}]
  verdict "$check $mode $corner" [expr {$timed && $slack >= 0.0}] \
    [expr {$timed ? [format "worst %+.1f ps, %d endpoints at or below zero" $slack $ends] : "no timed path"}]

  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins} -digits $digits \
    > $reports/${check}_${mode}_${corner}.rpt
  puts "flat: worst $check endpoints"
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits $digits
}

finish flat_timing
