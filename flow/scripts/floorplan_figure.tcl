# ============================================================================
# floorplan_figure.tcl : floorplan picture of the routed top level
# ============================================================================

set root     [file normalize [file join [file dirname [info script]] .. ..]]
set database $root/build/dobelet_a2a/results/asap7/dobelet_a2a/base/6_final.odb
set image    $root/doc/floorplan.png
if {[info exists ::env(FIGURE_DATABASE)]} {
  set database [file normalize $::env(FIGURE_DATABASE)]
}
if {[info exists ::env(FIGURE_IMAGE)]} {
  set image [file normalize $::env(FIGURE_IMAGE)]
}

if {![file exists $database]} {
  utl::error FLW 985 "No routed top level at $database."
}
read_db $database

# Partitions
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {a2a_bucket a2a_switch}} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] != 5} {
  utl::error FLW 986 "$database holds [llength $partitions] partitions, not 5."
}

# Display
# Only M4 and M5 are drawn, which carry every port and the wires across the
# channels. The partitions' obstructions are hidden, so that each shows as a
# labelled outline with its orientation mark in the origin corner.
set options {}
foreach item {Nets/Power Nets/Ground "Instances/Physical/Fill cell" Instances/Physical/Endcap
              Instances/Physical/Welltap Misc/Instances/Blockages
              Layers/M1 Layers/M2 Layers/M3 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $item false]
}

# Picture
# A batch run has no display, so Qt renders offscreen. save_image warns
# and carries on when it can't write, so the file is checked afterwards.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
file delete -force $image
save_image -width 700 {*}$options $image
if {![file exists $image] || [file size $image] == 0} {
  utl::error FLW 987 "No picture written to $image."
}
puts "floorplan_figure: [join [lsort $partitions] {, }] in $image ([file size $image] bytes)"
