# ============================================================================
# top_pins.tcl : dobelet_a2a pins by side, facing their partition pins
# ============================================================================

source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]

# Partition pin that a port meets
# top_partitions.tcl has placed the partitions, so each port is set against
# the pin at the other end of its net.
proc partition_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# Pin center in um
proc center {iterm axis} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Vertical extent of an instance in um
proc span {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ============================================================================
# Tile ingress
# ============================================================================

# Each port stands on the die edge straight above or below its bucket pin,
# on the same M5 track.
foreach {prefix edge} {ing0 north ing1 north ing2 south ing3 south} {
  set names  [expand [list ${prefix}_valid ${prefix}_ready ${prefix}_head ${prefix}_dest ${prefix}_data]]
  set places {}
  foreach name $names {
    set iterm [partition_pin $name]
    if {$iterm eq ""} {
      utl::error FLW 970 "Port $name meets no bucket pin."
    }
    lappend places [center $iterm x]
  }
  place_row $names $places $edge M5
}

# ============================================================================
# Egress links
# ============================================================================

# Ports 1 and 2 leave the switch's east face and stand level with their pins.
# Port 0 leaves its north face and port 3 its south face, and both turn east
# to a block of pins just above or below the strip. The easternmost pin turns
# nearest the strip, so the turns do not cross.
set switch      [$block findInst u_switch]
set switch_box  [$switch getBBox]
set east_names  {}
set east_places {}
set north_keyed {}
set south_keyed {}
lassign [span u_switch] switch_bottom switch_top
foreach port {0 1 2 3} {
  foreach name [expand [list egr${port}_valid egr${port}_dest egr${port}_src egr${port}_credit egr${port}_data]] {
    set iterm [partition_pin $name]
    if {$iterm eq ""} {
      utl::error FLW 971 "Port $name meets no switch pin."
    }
    set box [$iterm getBBox]
    if {[$box xMax] == [$switch_box xMax]} {
      lappend east_names  $name
      lappend east_places [center $iterm y]
    } elseif {[$box yMax] == [$switch_box yMax]} {
      lappend north_keyed [list [center $iterm x] $name]
    } elseif {[$box yMin] == [$switch_box yMin]} {
      lappend south_keyed [list [center $iterm x] $name]
    } else {
      utl::error FLW 972 "Switch pin of $name is on no outer face."
    }
  }
}
place_row $east_names $east_places east M4

# Port 0 above the strip, four M4 tracks a pin
set step  [expr {4 * 0.048}]
set north {}
foreach item [lsort -real -decreasing -index 0 $north_keyed] {
  lappend north [lindex $item 1]
}
set low   [expr {$switch_top + $step}]
place_row $north [slots [llength $north] $low [expr {$low + [llength $north] * $step}]] east M4

# Port 3 below the strip
set south {}
foreach item [lsort -real -increasing -index 0 $south_keyed] {
  lappend south [lindex $item 1]
}
set high  [expr {$switch_bottom - $step}]
place_row $south [slots [llength $south] [expr {$high - [llength $south] * $step}] $high] east M4

# ============================================================================
# West edge
# ============================================================================

# Scan ports go to the row of the partition that they serve. The top's own
# chains, which meet no partition, stay with the strip.
set row_of {u_bucket0 north u_bucket1 north u_bucket2 south u_bucket3 south u_switch strip}
set scan(north) {}
set scan(south) {}
set scan(strip) {}
foreach name [expand {scan_in scan_out}] {
  set iterm [partition_pin $name]
  set row   [expr {$iterm eq "" ? "strip" : [dict get $row_of [[$iterm getInst] getName]]}]
  lappend scan($row) $name
}

# North row: AXI4-Lite and the north buckets' scan
set axi [expand {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
                 axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
                 axi_rvalid axi_rready axi_rdata axi_rresp axi_irq}]
set north_names [concat $scan(north) $axi]
lassign [span u_bucket0] low high
place_row $north_names [slots [llength $north_names] $low $high] west M4

# South row: count ring and the south buckets' scan
set ring [expand {ring_in_valid ring_in_ready ring_in_data ring_out_valid ring_out_ready ring_out_data}]
set south_names [concat $ring $scan(south)]
lassign [span u_bucket2] low high
place_row $south_names [slots [llength $south_names] $low $high] west M4

# Strip: clock, resets, test and the remaining scan
# The clock stands level with the switch's clock pin, where the trunk runs
# east through the channels, and the other pins leave a window around it.
set clock_y     [center [$switch findITerm clk] y]
set strip_names [concat aclken rst_n axi_rst_n test_mode scan_en $scan(strip)]
set reach       [expr {($switch_top - $switch_bottom) / 2.0 + $::env(CHANNEL)}]
place_row $strip_names [slots [llength $strip_names] [expr {$clock_y - $reach}] [expr {$clock_y + $reach}] 0.48] west M4
place_row clk [list $clock_y] west M4

check_placed
