# ============================================================================
# partition_drive.tcl : clock driver delay into a lumped load
# ============================================================================

# A feed-through from an input port driven by the cell to an output port
# with the load, so that the timer computes the driving cell's delay as it
# does at a partition's clock port.
suppress_msg 1212
foreach library $::env(DRIVE_LIBRARIES) {
  read_liberty $library
}

set netlist $::env(DRIVE_FOLDER)/feed.v
set channel [open $netlist w]
puts $channel "module feed (input a, output y);\n  assign y = a;\nendmodule"
close $channel
read_verilog $netlist
link_design feed

create_clock -name feed -period 1000
set_input_delay  0 -clock feed [get_ports a]
set_output_delay 0 -clock feed [get_ports y]
set_load $::env(DRIVE_LOAD) [get_ports y]

foreach slew $::env(DRIVE_SLEWS) {
  set_driving_cell -lib_cell $::env(DRIVE_CELL) -pin Y \
    -input_transition_rise $slew -input_transition_fall $slew [get_ports a]
  foreach edge {rise fall} {
    set end [lindex [find_timing_paths -to [get_ports y] -${edge}_to [get_ports y] -path_delay max] 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    puts "drive $slew $edge $arrival [get_property [get_ports y] slew_max_$edge]"
  }
}
