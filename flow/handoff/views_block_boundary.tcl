# ============================================================================
# views_block_boundary.tcl : the block's Liberty view against flat timing
# ============================================================================

set checks_dir [file normalize [file dirname [info script]]/../checks]
source $checks_dir/common.tcl
source [file normalize [file dirname [info script]]/../scripts/partition_model.tcl]

set analysis     [setting BOUNDARY_ANALYSIS]
set corner       [setting BOUNDARY_CORNER]
set mode         [setting BOUNDARY_MODE]
set asynchronous [setting HANDOFF_ASYNCHRONOUS]
set reports      [setting CHECK_REPORT_DIR]
puts "block_boundary: dobelet_a2a, $analysis analysis, mode $mode, corner $corner"
file mkdir $reports

# The port constraints of both analyses are written by the flat one: the
# block's SDC without its port budgets, which count from a mean register
# arrival that a model cannot show, and every synchronous port at 0 ps from
# clk. The model analysis reads the lines of it that name ports and clk.
set constraints $reports/block_${mode}_$corner.sdc

# ============================================================================
# Design
# ============================================================================

if {$analysis eq "flat"} {
  set ::env(CHECK_MODE)   $mode
  set ::env(CHECK_CORNER) $corner
  partition_model::without_ports {
    source $checks_dir/flat_load.tcl
  } {set_input_delay set_output_delay}
  if {[llength $::estimates]} {
    error "flat timing without parasitics: [join $::estimates {, }]"
  }
} elseif {$analysis eq "model"} {
  read_corner_libraries $corner
  read_liberty [input_file [setting BOUNDARY_LIBERTY]]

  # Wrapper with the block's ports, taken from its netlist
  set channel [open [input_file [setting CHECK_TOP_NETLIST]]]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[^]]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  if {[llength $names] == 0} {
    error "no port declarations in [setting CHECK_TOP_NETLIST]"
  }
  set wrapper $reports/block_model_${mode}_$corner.v
  set channel [open $wrapper w]
  puts $channel "module block_model ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  dobelet_a2a u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design block_model
  check_linked

  # Port-level lines of the flat analysis's constraints, in its units
  set channel [open [input_file $constraints]]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {get_pins|get_cells|get_nets|axi_clk} $line] || [regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend kept $line
  }
  set channel [open $reports/block_model_${mode}_$corner.sdc w]
  puts $channel "set_cmd_units -time ns -capacitance fF"
  puts $channel [join $kept \n]
  puts $channel "set_cmd_units -time ps -capacitance fF"
  close $channel
  source $reports/block_model_${mode}_$corner.sdc
} else {
  error "unknown analysis $analysis"
}

# ============================================================================
# Port constraints
# ============================================================================

set clock_port [get_ports clk]
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ne "clk" && $name ni $asynchronous} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# Outputs that the block ties to a constant have no arc in its view, so
# the wrapper leaves them unconstrained. The flat analysis checks the
# constraints.
if {$analysis eq "flat"} {
  set_input_delay  0 -clock clk $inputs
  set_output_delay 0 -clock clk $outputs
  set_cmd_units -time ns -capacitance fF
  write_sdc -no_timestamp $constraints.new
  set_cmd_units -time ps -capacitance fF
  file rename -force $constraints.new $constraints
  check_constrained
}

# ============================================================================
# Path classes
# ============================================================================

# Flat, an input's paths end at any check inside the block. The model's
# end at its own input pins.
proc place {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
    return port
  }
  return inside
}

if {$analysis eq "model"} {
  set launch [list -from [get_pins u_block/clk]]
} else {
  set launch [list -from [all_registers -clock_pins]]
}
set classes [list \
  input_to_register  inside [list -from $inputs] \
  register_to_output port   [concat $launch [list -to $outputs]] \
  input_to_output    port   [list -from $inputs -to $outputs]]

set table [open $reports/${analysis}_${mode}_$corner.tsv.new w]
puts $table "analysis\tmode\tcorner\tclass\tcheck\tslack\tviolations\tstartpoint\tendpoint"
foreach {class to options} $classes {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths {*}$options -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    set worst ""
    set violations 0
    foreach end $ends {
      set end_pin [get_property $end endpoint]
      if {[place $end_pin] ne $to} {
        continue
      }
      set slack [get_property $end slack]
      if {$slack <= 0.0} {
        incr violations
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $end_pin]]
      }
    }
    if {$worst eq ""} {
      puts [format "block_boundary: %-20s %-5s no path" $class $check]
      puts $table "$analysis\t$mode\t$corner\t$class\t$check\tnone\t0\t-\t-"
      continue
    }
    lassign $worst slack start end
    puts [format "block_boundary: %-20s %-5s %+8.1f ps, %4d endpoints at or below zero, %s -> %s" \
      $class $check $slack $violations $start $end]
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%d\t%s\t%s" $analysis $mode $corner $class $check $slack $violations $start $end]
  }
}
close $table
if {$::failures == 0} {
  file rename -force $reports/${analysis}_${mode}_$corner.tsv.new $reports/${analysis}_${mode}_$corner.tsv
}

finish block_boundary
