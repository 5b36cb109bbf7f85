# ============================================================================
# scan_swap.tcl : swap every flop for the scan flop of its drive
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Flops to swap
# Flops with an asynchronous set or reset have no scan twin in the kit and
# stay as they are.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Swap
# OpenROAD's scan_replace crashes on ASAP7, so each flop is rebuilt in odb as
# the scan flop of its drive, under its own name and on its D, CLK and QN
# nets. SI takes the flop's own D net until scan_stitch.tcl builds the
# chains, so the flop loads D in either state of scan_en.
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 930 "No SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]."
  }

  set name   [$inst getName]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D]   connect $data
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm SI]  connect $data
  incr swapped
}

# Flops left
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "scan_swap: [$inst getName] ($master) stays out of scan"
    incr left
  }
}
puts "scan_swap: $swapped flops swapped, $left flops and latches left out"
