# ============================================================================
# row_taps.tcl   No taps or row ends beside and between the partitions
# ============================================================================
# The side edges and the channels between the partitions carry only wires,
# and repair_room.tcl closes them to cells before repair. The taps and row
# ends that the tap step put into their rows go now, so that the hard
# blockages cover no fixed cell. The rows stay, because they bound the core.
# The north channel's rows keep theirs: they hold the MAC ports' buffers and
# hold delays, right above the partition pins that the ports lead to.

source [file join [file dirname [info script]] plan.tcl]
array set region [plan_regions]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Rows just under the partition row keep their taps: they stay open to
# cells, and their fill needs the wells tapped (sign-off of top run r23)
set zone_bottom [expr { round($region(band_top) * $dbu) }]
set port_top 0
foreach inst [port_partitions] {
  set port_top [expr { max($port_top, [[$inst getBBox] yMax]) }]
}
set north_rows [expr { $port_top + round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [string match TAPCELL* [[$inst getMaster] getName]] && [$box yMin] >= $zone_bottom && [$box yMin] < $north_rows } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::report "Partition row: $removed taps and row ends removed"
