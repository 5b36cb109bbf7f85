# ============================================================================
# views_block.tcl : Liberty view of the whole block, one mode and corner
# ============================================================================

set checks_dir [file normalize [file dirname [info script]]/../checks]
source $checks_dir/common.tcl
source [file normalize [file dirname [info script]]/../scripts/partition_model.tcl]

set mode   [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
puts "views_block: dobelet_a2a, mode $mode, corner $corner"

# The probe session runs first, since it writes and deletes the same
# timer's model file as this one.
partition_model::probe [info script]

# Flat across both levels, without port delays, drivers or loads.
# write_timing_model gives no arc to a port that a generated clock times,
# so the timer's model is written with the generated clocks deleted, their
# registers running on clk through the gates, and the SDC is then read once
# more to make them again.
set ::env(CHECK_MODE)   $mode
set ::env(CHECK_CORNER) $corner
set port_commands {set_input_delay set_output_delay set_driving_cell set_load}
partition_model::without_ports {
  source $checks_dir/flat_load.tcl
} $port_commands
if {[llength $::estimates]} {
  error "views are written from extracted parasitics only: [join $::estimates {, }]"
}
# The probe session's loads come after the timer's first update, so the
# reduced nets are rebuilt from the parasitics once more, as flat_load.tcl
# does after the SDC.
if {[partition_model::probing]} {
  partition_model::probe_load
  sta::worst_slack_cmd max
  read_flat_parasitics
}
set partition_model::rebuild read_flat_parasitics
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
set liberty [setting HANDOFF_LIBERTY]
file mkdir [file dirname $liberty]
write_timing_model -library_name dobelet_a2a_${mode}_$corner -cell_name dobelet_a2a $liberty.clocks

partition_model::without_ports {
  source [input_file [setting CHECK_TOP_SDC]]
  foreach sdc [setting CHECK_FLAT_SDC] {
    source [input_file $sdc]
  }
} $port_commands
set_propagated_clock [all_clocks]

# The arcs count from the clock port's own edge. axi_clk keeps the source
# latency that the timer finds through the divider.
set_clock_latency -source 0 [get_clocks clk]

# The resets are asynchronous, bounded by path delays in the SDC, and get
# no arc. The clock is driven as the block's own sign-off drives it.
set counts [partition_model::write dobelet_a2a dobelet_a2a_${mode}_$corner $liberty.new \
  [setting HANDOFF_CLOCK_DRIVER] [corner_libraries $corner] [setting HANDOFF_ASYNCHRONOUS] $liberty.clocks]
file delete $liberty.clocks
if {[partition_model::probing]} {
  exit 0
}
puts "views_block: [dict get $counts checks] constraint, [dict get $counts delays] clock-to-output and [dict get $counts through] through arcs"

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

finish views_block
