# ============================================================================
# scan_chains.tcl : traced scan map with the clock of each chain
# ============================================================================

# scan_trace.tcl reads the database, prints its map and leaves next_stage
# behind. Each chain is then walked once more for the func-mode clock of its
# flops, printed as: clock CHAIN CLOCK=FLOPS ...
suppress_message STA 1212
foreach library $::env(TABLE_LIBERTY) {
  read_liberty $library
}
set ::env(TRACE_DATABASE) $::env(TABLE_DATABASE)
source [file join [file dirname [file normalize [info script]]] .. scripts scan_trace.tcl]

set ::env(SIGNOFF_MODE) func
source $::env(TABLE_SDC)

# Partition pins that a top-level net reaches through buffers alone
proc partition_pins {net direction} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[$iterm getIoType] eq $direction} {
          lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
        }
      } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# A chain with no flop at this level enters a partition, printed as
#   enters CHAIN INSTANCE PIN
# and each partition's scan output leaves on a port, printed as
#   partition INSTANCE MASTER
#   leaves INSTANCE PIN PORT
foreach item [lsort -integer -index 0 $inputs] {
  lassign $item chain bterm
  set net    [$bterm getNet]
  set clocks {}
  while {$net ne "NULL"} {
    set stage [next_stage $net]
    if {![llength $stage] || [lindex $stage 0] eq "port"} {
      break
    }
    set flop [lindex $stage 1]
    set pin  [sta::find_pin "[$flop getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "scan_chains: no clock pin on [$flop getName]"
    }
    set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict incr clocks [expr {[llength $names] ? [join $names +] : "none"}]
    set net [[$flop findITerm QN] getNet]
  }
  if {[dict size $clocks]} {
    puts "clock $chain [join [lmap {name count} $clocks {string cat $name = $count}] { }]"
    continue
  }
  foreach target [partition_pins [$bterm getNet] INPUT] {
    puts "enters $chain [join $target { }]"
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  puts "partition [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set ports {}
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach port [$net getBTerms] {
        lappend ports [$port getName]
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend queue [[[$load getInst] findITerm Y] getNet]
        }
      }
    }
    foreach port $ports {
      puts "leaves [$inst getName] [[$iterm getMTerm] getName] $port"
    }
  }
}
puts "scan_chains: [llength $inputs] scan inputs"
