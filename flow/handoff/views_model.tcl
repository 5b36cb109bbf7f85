# ============================================================================
# views_model.tcl : partition Liberty model, one mode and corner
# ============================================================================

set checks_dir [file normalize [file dirname [info script]]/../checks]
source $checks_dir/common.tcl
source [file normalize [file dirname [info script]]/../scripts/partition_model.tcl]

set design [setting HANDOFF_DESIGN]
set mode   [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
puts "views_model: $design, mode $mode, corner $corner"

# One corner per session
# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which hides hold misses at the top.
read_corner_libraries $corner
read_db [input_file [setting HANDOFF_DATABASE]]

set spef [spef_file HANDOFF_SPEF $corner]
if {$spef eq ""} {
  error "views are written from extracted parasitics only"
}
read_parasitics $spef

# Constraints of the mode, without port delays, drivers or loads, which the
# model's own measurement sets
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built  1
partition_model::without_ports {
  source [input_file [setting HANDOFF_SDC]]
}
set_propagated_clock [all_clocks]

# The SDC asked for arrivals before its set_load, so the reduced nets are
# rebuilt from the SPEF once more, in the probe session after its loads and
# an update of the timer, as flat_load.tcl does.
if {[partition_model::probing]} {
  partition_model::probe_load
  sta::worst_slack_cmd max
}
read_parasitics $spef
set partition_model::rebuild [list read_parasitics $spef]
check_annotation

# Arcs count from the clock port's own edge.
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Model
# ============================================================================

set liberty [setting HANDOFF_LIBERTY]
file mkdir [file dirname $liberty]
partition_model::probe [info script]
set counts [partition_model::write $design ${design}_${mode}_$corner $liberty.new \
  [setting HANDOFF_CLOCK_DRIVER] [corner_libraries $corner]]
if {[partition_model::probing]} {
  exit 0
}
puts "views_model: [dict get $counts checks] constraint, [dict get $counts delays] clock-to-output and [dict get $counts through] through arcs"

# An empty model would pass the top's timing unseen.
set channel [open $liberty.new]
set text [read $channel]
close $channel
set arcs [regexp -all {timing_type\s*:\s*(setup|hold)_rising} $text]
set outputs [regexp -all {timing_type\s*:\s*rising_edge} $text]
verdict "model $mode $corner" [expr {$arcs > 0 && $outputs > 0}] \
  "$arcs setup and hold arcs, $outputs clock-to-output arcs"
if {$::failures == 0} {
  file rename -force $liberty.new $liberty
}

finish views_model
