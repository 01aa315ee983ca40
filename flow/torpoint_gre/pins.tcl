# ============================================================================
# pins.tcl   Port sides: MAC north, host and DMA south, control west
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]
array set region [plan_regions]

proc edge_span { side x0 x1 } {
  return [format "%s:%.3f-%.3f" $side $x0 $x1]
}

# x of the nearest track of a vertical layer, since the router finds no
# access to a pin placed between tracks (um)
proc on_track { layer_name x } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set track [expr { round(($x * $dbu - $origin) / double($step)) }]
  return [expr { double($origin + $track * $step) / $dbu }]
}

# Planes: MAC streams, clock and reset above each partition. Each of these
# ports leads straight to a partition pin and stands exactly above it, on
# its layer, so that the net is one short wire across the north channel.
proc partition_pin { port } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] eq [[lindex [instances_of gre_port] 0] getMaster] } {
      return [list [$iterm getInst] [$iterm getMTerm]]
    }
  }
  return {}
}

set partitions [port_partitions]
for { set plane 0 } { $plane < 8 } { incr plane } {
  set x0 $region(port_x,$plane)
  set x1 [expr { $x0 + $region(port_w) }]
  foreach port [get_ports [list mac${plane}_* port_clk_$plane port_rst_n_$plane]] {
    set name [get_full_name $port]
    lassign [partition_pin $name] inst mterm
    if { $inst eq "" || $inst ne [lindex $partitions $plane] } {
      error "port $name does not lead to a pin of partition $plane"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr { $x0 + [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] $region(height)] -force_to_die_boundary
  }
}

# Host stream: each slice's data under its macro pair, the rest under the centre
set host_bits [llength [get_ports host_data*]]
set slice_bits [expr { $host_bits / 8 }]
for { set slice 0 } { $slice < 8 } { incr slice } {
  set bits {}
  for { set bit [expr { $slice * $slice_bits }] } { $bit < ($slice + 1) * $slice_bits } { incr bit } {
    lappend bits "host_data\[$bit\]"
  }
  set x0 $region(pair_x,$slice)
  set_io_pin_constraint -pin_names [get_ports $bits] -region [edge_span bottom $x0 [expr { $x0 + $region(pair_w) }]]
}
set host_control [get_ports host_* -filter "name !~ host_data*"]
set_io_pin_constraint -pin_names $host_control \
  -region [edge_span bottom $region(pair_x,3) [expr { $region(pair_x,4) + $region(pair_w) }]]

# Core clock and reset at the south edge centre
place_pin -pin_name core_clk -layer M5 -location [list [on_track M5 $region(root_x)] 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports core_rst_n] -region [edge_span bottom [expr { $region(root_x) - 2 }] [expr { $region(root_x) + 2 }]]

# DMA on the south edge, under the west region, so its buses do not run
# along the reorder row
set_io_pin_constraint -pin_names [get_ports dma_*] -region [edge_span bottom $::plan(core_margin) $region(row_x0)]

# Commands, configuration and scan on the west edge
set_io_pin_constraint -pin_names [get_ports {cmd_* cfg_* hclk hresetn scan_*}] -region left:*
