# ============================================================================
# pins.tcl : partition pins, their placements and top links
# ============================================================================

# Prints one record a line, in um, for tables.py:
#   track LAYER PITCH
#   instance NAME MASTER ORIENTATION X Y WIDTH HEIGHT
#   pin LEVEL NAME DIRECTION LAYER SIDE X Y
#   view INSTANCE PIN X Y
#   link DRIVER_INSTANCE DRIVER_PIN LOAD_INSTANCE LOAD_PIN

proc open_block {path name} {
  if {![file isfile $path]} {
    error "pins: $path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $name} {
    error "pins: $path holds [$block getName], not $name"
  }
  return $block
}

proc um {block value} {
  return [format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}

set top [open_block $::env(TABLE_TOP_DATABASE) dobelet_a2a]
set partitions [dict create \
  a2a_bucket [open_block $::env(TABLE_BUCKET_DATABASE) a2a_bucket] \
  a2a_switch [open_block $::env(TABLE_SWITCH_DATABASE) a2a_switch]]

# ============================================================================
# Top tracks and placements
# ============================================================================

foreach layer {M4 M5} {
  set grid [$top findTrackGrid [[[$top getDb] getTech] findLayer $layer]]
  set pattern [expr {$layer eq "M5" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  puts "track $layer [um $top [lindex $pattern 2]]"
}

set instances {}
foreach inst [$top getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $partitions $master]} {
    continue
  }
  set box [$inst getBBox]
  puts [join [list instance [$inst getName] $master [$inst getOrient] \
    [um $top [$box xMin]] [um $top [$box yMin]] [um $top [$box getDX]] [um $top [$box getDY]]]]
  lappend instances $inst
}
if {[llength $instances] != 5} {
  error "pins: [llength $instances] partition instances at the top, not 5"
}

# ============================================================================
# Partition pins
# ============================================================================

# A pin's side is the die edge that its shape touches.
dict for {level block} $partitions {
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "pins: $level [$bterm getName] has [llength $bpins] pins, not one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
    } else {
      error "pins: $level [$bterm getName] touches no die edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    puts [join [list pin $level [$bterm getName] [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] $side [um $block $x] [um $block $y]]]
  }
}

# ============================================================================
# Pins as the top sees them
# ============================================================================

# Centers of the view's pin shapes, after the top's placement
foreach inst $instances {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    puts [join [list view [$inst getName] [[$iterm getMTerm] getName] \
      [um $top [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um $top [expr {([$box yMin] + [$box yMax]) / 2.0}]]]]
  }
}

# ============================================================================
# Links between partitions
# ============================================================================

# From each partition output, through the top's buffers, to the partition
# inputs it reaches. A cell is a buffer when its master is one of the kit's
# BUF or HB cells.
proc loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)[^_]*_ASAP7} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set links 0
foreach inst $instances {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [loads [$iterm getNet]] {
      puts [join [list link [$inst getName] [[$iterm getMTerm] getName] \
        [[$load getInst] getName] [[$load getMTerm] getName]]]
      incr links
    }
  }
}
puts "pins: [llength $instances] placements, $links links"
