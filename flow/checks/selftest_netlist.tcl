# ============================================================================
# selftest_netlist.tcl : bucket netlist copies with a lengthened SRAM path
# ============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/common.tcl

set output [setting SELFTEST_DIR]
file mkdir $output
read_corner_libraries SS

# Buffer chain ahead of one pin of the first SRAM macro, written as a new
# netlist. Each stage adds about 28 ps at SS.
proc lengthen {netlist pin_name stages file} {
  read_verilog $netlist
  link_design a2a_bucket
  set macro [lindex [lsort [lmap cell [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]] 0]
  set pin   ""
  foreach candidate [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $candidate lib_pin_name] eq $pin_name} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    error "$macro has no pin $pin_name"
  }
  set net [get_nets -of_objects $pin]
  disconnect_pin $net $pin

  set previous $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer selftest_delay_$stage
    make_instance $buffer [get_lib_cells */BUFx2_ASAP7_75t_R]
    make_net selftest_delay_net_$stage
    connect_pin $previous $buffer/A
    connect_pin selftest_delay_net_$stage $buffer/Y
    set previous selftest_delay_net_$stage
  }
  connect_pin $previous $pin
  write_verilog $file
  puts "selftest_netlist: $stages buffers ahead of $macro/$pin_name in $file"
}

# Data path into the macro, and the macro's clock
lengthen [input_file [setting CHECK_BUCKET_NETLIST]] {addr_in[0]} 80 $output/bucket_sram_path.v
lengthen [input_file [setting CHECK_BUCKET_NETLIST]] clk          40 $output/bucket_sram_clock.v
