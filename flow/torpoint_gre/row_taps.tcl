# ============================================================================
# row_taps.tcl   No taps or row ends in the partition row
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
