# ============================================================================
# top_abstract.tcl : partition LEF and one-corner Liberty view
# ============================================================================

# One corner per session
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 950 "Views are written one corner a session, not for $corner."
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DATABASE)

# Constraints without port delays, drivers or loads, which the view's own
# measurement sets
source [file join [file dirname [info script]] partition_model.tcl]
partition_model::without_ports {
  read_sdc $::env(CONSTRAINTS)
}

# Parasitics and clocks of the database's stage
# A routed database brings its SPEF; a placed one gets estimated wires.
set stage [string index [file tail $::env(ABSTRACT_DATABASE)] 0]
set spef  [file rootname $::env(ABSTRACT_DATABASE)].spef
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $spef]} {
  read_spef $spef
  set partition_model::rebuild [list read_spef $spef]
} else {
  estimate_parasitics -placement
  set partition_model::rebuild [list estimate_parasitics -placement]
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
partition_model::probe_load

# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]

# Clock latency
# The top balances its own registers and each partition's registers on one
# figure, so the view session records the mean late rising arrival of this
# partition's registers at its corner.
sta::worst_slack_cmd max
set sum   0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set paths [[lindex [[get_pins "[$inst getName]/CLK"] vertices] 0] path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest ne ""} {
    set sum [expr {$sum + $latest}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 951 "No clocked register in $design."
}
if {![partition_model::probing]} {
  set latency [open $::env(VIEWS_DIR)/${design}_$corner.latency w]
  puts $latency [format "%.1f" [expr {1e12 * $sum / $count}]]
  close $latency
}

# Views
# The LEF is the same in every session. It is written last, so that its date
# marks the end of the typical session for make.
partition_model::probe [info script]
set counts [partition_model::write $design ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib \
  $::env(PARTITION_CLOCK_DRIVER) $::env([string toupper $corner]_LIB_FILES)]
if {[partition_model::probing]} {
  exit 0
}
puts "top_abstract: [dict get $counts checks] constraint, [dict get $counts delays] clock-to-output and [dict get $counts through] through arcs"

# Input slew limit
# The model's arcs hold for the sharp edge that the partition was signed off
# with, and its pins carry no slew limit, so a long top-level net reached a
# bucket pin with a 750 ps edge unseen. Each input pin gets a limit of
# PARTITION_PIN_SLEW ps, which the top's repair and sign-off then keep.
set view    $::env(VIEWS_DIR)/${design}_$corner.lib
set channel [open $view]
set text    [read $channel]
close $channel
set limited [regsub -all {(\n\s*)direction : input;} $text "\\1direction : input;\\1max_transition : $::env(PARTITION_PIN_SLEW);" text]
if {$limited == 0} {
  utl::error FLW 952 "No input pin in $view."
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "top_abstract: slew limit of $::env(PARTITION_PIN_SLEW) ps on $limited input pins"
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
