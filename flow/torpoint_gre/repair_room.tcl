# ============================================================================
# repair_room.tcl   Partition row closed and regions released before repair
# ============================================================================
# Runs after global placement, ahead of the first repair.

source [file join [file dirname [info script]] plan.tcl]
array set region [plan_regions]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set zone_bottom [expr { round($region(band_top) * $dbu) }]

# ------------------------------------------------------------------
# Partition row closed to cells
# ------------------------------------------------------------------
# With soft blockages only, about 26,000 repair buffers of the band's and
# the request buses' long nets stood in the channels beside, between and
# above the partitions, and their wires overflowed the M6 bands over the
# partitions. The soft blockages there become hard ones, so that repair and
# the clock tree put their buffers south of the row and detailed placement
# moves out what global placement spread in.
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [[$blockage getBBox] yMin] >= $zone_bottom - 1 } {
    odb::dbBlockage_destroy $blockage
  }
}

# Hard blockages beside and between the partitions; the north channel's
# rows stay open for the MAC ports' buffers
set core_x0 [lindex $region(core) 0]
set core_x1 [lindex $region(core) 2]
set core_y1 [lindex $region(core) 3]
set zone_y0 [expr { $zone_bottom / double($dbu) }]
set partitions [port_partitions]
set edges [list $core_x0]
foreach inst $partitions {
  lappend edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}
lappend edges $core_x1
set port_top [[[lindex $partitions 0] getBBox] yMax]
set north_rows $core_y1
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if { $row_y >= $port_top && [$row getSiteCount] * [[$row getSite] getWidth] > [[[lindex $partitions 0] getBBox] getDX] } {
    set north_rows [expr { min($north_rows, [microns $row_y]) }]
  }
}
set blockages 0
foreach { west east } $edges {
  if { $east > $west } {
    create_blockage -region [list $west $zone_y0 $east $north_rows]
    incr blockages
  }
}
utl::report "Partition row: $blockages hard blockages"

# ------------------------------------------------------------------
# Regions released
# ------------------------------------------------------------------
# The regions of regions.tcl steer global placement. Kept, they would bar
# repair and clock buffers, which join no group, from the band and the slice
# channels where their nets run (the first repair added 66,055 buffers and
# detailed placement then fell 105,423 sites short). Their cells are placed
# by now, and legalization moves them little.
set groups 0
foreach group [$block getGroups] {
  set group_region [$group getRegion]
  odb::dbGroup_destroy $group
  if { $group_region ne "NULL" } {
    odb::dbRegion_destroy $group_region
  }
  incr groups
}
utl::report "Placement regions: $groups released"
