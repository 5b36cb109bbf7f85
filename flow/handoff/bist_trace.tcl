# ============================================================================
# bist_trace.tcl : each SRAM macro traced to its fail vector bit
# ============================================================================

# Reads the final netlists of both levels, linked as one hierarchy, and
# prints for tables.py:
#   banks COUNT
#   source TILE INSTANCE
#   macro INSTANCE MACRO COLLAR DATA_LOW DATA_HIGH BUCKET_FAIL SWITCH_FAIL VECTOR
suppress_msg 1212
foreach library $::env(TABLE_LIBERTY) {
  read_liberty $library
}
foreach netlist [list $::env(TABLE_BUCKET_NETLIST) $::env(TABLE_SWITCH_NETLIST) $::env(TABLE_TOP_NETLIST)] {
  if {![file isfile $netlist]} {
    error "bist_trace: $netlist not found"
  }
  read_verilog $netlist
}
link_design dobelet_a2a

# ============================================================================
# Cone helpers
# ============================================================================

# Registers whose data pins the cone from a pin reaches. Scan inputs and
# enables are left out, since the chains join every flop.
proc data_registers {pin} {
  set found {}
  foreach end [get_fanout -from $pin -flat -endpoints_only] {
    if {[$end is_top_level_port]} {
      continue
    }
    if {[get_property $end lib_pin_name] in {SI SE}} {
      continue
    }
    lappend found [get_full_name [get_cells -of_objects $end]]
  }
  return [lsort -unique $found]
}

proc register_output {register} {
  set outputs [get_pins -of_objects [get_cells $register] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    error "bist_trace: $register has [llength $outputs] outputs"
  }
  return $outputs
}

# The single register that drives a pin, through logic alone
proc driving_register {pin} {
  set starts [get_fanin -to $pin -flat -startpoints_only]
  set registers [lsort -unique [lmap start $starts {
    if {[$start is_top_level_port]} {
      continue
    }
    get_full_name [get_cells -of_objects $start]
  }]]
  if {[llength $registers] != 1} {
    error "bist_trace: [get_full_name $pin] is driven by [llength $registers] registers"
  }
  return [lindex $registers 0]
}

proc bit_of {name} {
  if {![regexp {\[(\d+)\]$} $name -> bit]} {
    error "bist_trace: no bit index in $name"
  }
  return $bit
}

# ============================================================================
# Partition pins by the register behind them
# ============================================================================

set buckets [lsort [lmap cell [get_cells * -filter "ref_name == a2a_bucket"] {get_full_name $cell}]]
set switch  [lmap cell [get_cells * -filter "ref_name == a2a_switch"] {get_full_name $cell}]
if {[llength $buckets] != 4 || [llength $switch] != 1} {
  error "bist_trace: [llength $buckets] bucket and [llength $switch] switch partitions linked"
}

set banks [llength [get_pins [lindex $buckets 0]/rd_en*]]
puts "banks $banks"

# Source tile of each bucket, from the tile's ingress valid
for {set tile 0} {$tile < 4} {incr tile} {
  set reached {}
  foreach end [get_fanout -from [get_ports ing${tile}_valid] -flat -endpoints_only] {
    lappend reached [lindex [split [get_full_name $end] /] 0]
  }
  set reached [lsort -unique $reached]
  if {[llength $reached] != 1 || $reached ni $buckets} {
    error "bist_trace: ing${tile}_valid reaches $reached"
  }
  puts "source $tile $reached"
}

# Read data and fail outputs of each bucket, and the switch's fail inputs
# and outputs, by the register that drives or takes them
set data_port {}
set fail_port {}
foreach bucket $buckets {
  foreach pin [get_pins $bucket/rd_data*] {
    dict set data_port [driving_register $pin] [bit_of [get_full_name $pin]]
  }
  foreach pin [get_pins $bucket/bist_fail*] {
    dict set fail_port [driving_register $pin] [bit_of [get_full_name $pin]]
  }
}
set switch_input {}
foreach pin [get_pins $switch/bkt_bist_fail*] {
  set registers [data_registers $pin]
  if {[llength $registers] != 1} {
    error "bist_trace: [get_full_name $pin] feeds [llength $registers] registers"
  }
  dict set switch_input [lindex $registers 0] [bit_of [get_full_name $pin]]
}
set switch_output {}
foreach pin [get_pins $switch/top_bist_fail*] {
  dict set switch_output [driving_register $pin] [bit_of [get_full_name $pin]]
}

# ============================================================================
# Macros
# ============================================================================

# The macro's read data is captured in registers that drive the bucket's
# rd_data outputs. The collar's fail register is the one register that every
# captured bit reaches. Its output leaves on bist_fail, enters the switch on
# bkt_bist_fail and passes the relay's registers to top_bist_fail, the fail
# vector of the BIST controller and the register file.
set macros [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
if {[llength $macros] != 8 * $banks} {
  error "bist_trace: [llength $macros] macros for $banks banks"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set instance [lindex [split $name /] 0]

  set captures {}
  foreach pin [get_pins $name/rd_out*] {
    lappend captures {*}[data_registers $pin]
  }
  set captures [lsort -unique $captures]
  set common {}
  set bits {}
  foreach capture $captures {
    if {![dict exists $data_port $capture]} {
      error "bist_trace: $capture of $name drives no rd_data output"
    }
    lappend bits [dict get $data_port $capture]
    foreach register [data_registers [register_output $capture]] {
      dict incr common $register
    }
  }
  set collars [dict keys [dict filter $common value [llength $captures]]]
  if {[llength $captures] != 64 || [llength $collars] != 1} {
    error "bist_trace: $name has [llength $captures] capture registers and [llength $collars] common fail registers"
  }
  set fail [lindex $collars 0]
  if {![dict exists $fail_port $fail]} {
    error "bist_trace: $fail drives no bist_fail output"
  }

  # Relay registers, one stage at a time
  set register $fail
  set switch_bit ""
  for {set stage 0} {$stage < 4 && ![dict exists $switch_output $register]} {incr stage} {
    set next [lsearch -all -inline -not -exact [data_registers [register_output $register]] $register]
    if {[llength $next] != 1} {
      error "bist_trace: $register feeds [llength $next] registers"
    }
    set register [lindex $next 0]
    if {[dict exists $switch_input $register]} {
      set switch_bit [dict get $switch_input $register]
    }
  }
  if {![dict exists $switch_output $register] || $switch_bit eq ""} {
    error "bist_trace: $fail reaches no top_bist_fail output through bkt_bist_fail"
  }

  set collar [join [lrange [split [lindex [split $fail /] end] .] 0 end-1] .]
  puts [join [list macro $instance [join [lrange [split $name /] 1 end] /] $collar \
    [tcl::mathfunc::min {*}$bits] [tcl::mathfunc::max {*}$bits] [dict get $fail_port $fail] $switch_bit [dict get $switch_output $register]]]
}
puts "bist_trace: [llength $macros] macros"
