# ============================================================================
# port_buffers.tcl : input port buffers moved to their pins
# ============================================================================

# A partition's timing view lumps the wire between an input pin and its port
# buffer at the pin, where the top's drivers see all of it, while flat timing
# sees it behind its resistance. In release-13 the buckets' drain_done
# buffer stood 33 ps of wire inside, and the two top buffers that drive the
# pin read 12.7 and 13.1 ps slower in the view than flat. Each input's port
# buffer is therefore moved to its pin, and it drives the wire inside.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst   [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }

  # Nearest place inside the core
  set box   [$bterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x     [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y     [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port_buffers: $moved input port buffers moved to their pins"
