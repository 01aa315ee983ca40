# ============================================================================
# row_taps.tcl   No taps, row ends or north rows in the partition row
# ============================================================================
# The north channel, the side edges and the channels between the partitions
# carry only wires, and repair_room.tcl closes them to cells before
# repair. The taps and row ends that the tap step put into their rows go
# now, so that the hard blockages cover no fixed cell. The rows stay,
# because they bound the core.

source [file join [file dirname [info script]] plan.tcl]
array set region [plan_regions]

set block [ord::get_db_block]
set zone_bottom [expr { round(($region(band_top) - $::env(MACRO_ROWS_HALO_Y)) * [$block getDbUnitsPerMicron]) }]
set removed 0
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] && [[$inst getBBox] yMin] >= $zone_bottom } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::report "Partition row: $removed taps and row ends removed"

# The rows above the partitions, in the 1.08 um north channel, go too:
# they have no room for an M6 strap, so their rails could not reach the mesh
set port_top 0
foreach inst [port_partitions] {
  set port_top [expr { max($port_top, [[$inst getBBox] yMax]) }]
}
set rows 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] >= $port_top } {
    odb::dbRow_destroy $row
    incr rows
  }
}
utl::report "Partition row: $rows rows above the partitions removed"
