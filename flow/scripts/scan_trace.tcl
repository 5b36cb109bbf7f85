# ============================================================================
# scan_trace.tcl : scan map traced from a database's chains
# ============================================================================

# Follows every scan_in port through buffers, SI pins and QN outputs to its
# scan_out port, and prints the map in scan_stitch.tcl's format.
read_db $::env(TRACE_DATABASE)
set block [ord::get_db_block]

proc next_stage {net} {
  # The scan flop whose SI net reaches, through buffers alone, or the output
  # port; empty when there is neither
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

puts [format "%-5s  %-12s  %-12s  %6s  %-44s  %s" chain input output length first last]
set chains 0
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend inputs [list $chain $bterm]
  }
}
foreach item [lsort -integer -index 0 $inputs] {
  lassign $item chain bterm
  set net    [$bterm getNet]
  set flops  {}
  set output ""
  while {$net ne "NULL"} {
    set stage [next_stage $net]
    if {![llength $stage]} {
      break
    }
    lassign $stage kind object
    if {$kind eq "port"} {
      set output [$object getName]
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$output eq "" || ![llength $flops]} {
    continue
  }
  set first [string map {\\ ""} [[lindex $flops 0] getName]]
  set last  [string map {\\ ""} [[lindex $flops end] getName]]
  puts [format "%-5d  %-12s  %-12s  %6d  %-44s  %s" $chain [$bterm getName] $output [llength $flops] $first $last]
  incr chains
}
if {$chains == 0} {
  error "scan_trace: no chain found in $::env(TRACE_DATABASE)"
}
