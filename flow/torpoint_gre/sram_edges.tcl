# ============================================================================
# sram_edges.tcl   M4 kept clear along the SRAMs' top and bottom edges
# ============================================================================
# The SRAMs obstruct M1 to M4 up to their outline. In run r26 the router
# laid M4 wires one track off the top edge of two front-end SRAMs, beside
# their clock pins, and left a metal spacing marker at each that no round
# opened. Two M4 tracks along each horizontal edge are obstructed, inside
# the rows' 1.08 um keep-out, so no wire runs there.

set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr { round(0.096 * $dbu) }]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fakeram* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m4 [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $clearance }]
  odb::dbObstruction_create $block $m4 [$box xMin] [expr { [$box yMin] - $clearance }] [$box xMax] [$box yMin]
  incr count
}
if { $count != 21 } {
  utl::error FLW 932 "sram_edges.tcl: found $count SRAMs, expected 21"
}
utl::report "SRAM edges: M4 kept clear along the top and bottom of $count SRAMs"
