# ============================================================================
# pdn.tcl   Power grid: rails, M5/M6 straps, M7-M9 mesh, macro grids
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps: a pair in the middle of the south strip and one in the middle
# of the north channel's rows, which have no other way up to the mesh. The
# pitch is the one nearest 10.8 um that puts a pair in both.
set block [ord::get_db_block]
set to_um [expr { 1.0 / [$block getDbUnitsPerMicron] }]
set core_box [$block getCoreArea]
set m6_pair [expr { 2 * 0.288 + 0.096 }]
set row_bottom [expr { [$core_box yMax] }]
set port_top [expr { [$core_box yMin] }]
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 { set row_bottom [expr { min($row_bottom, [[$inst getBBox] yMin]) }] }
    gre_port        { set port_top [expr { max($port_top, [[$inst getBBox] yMax]) }] }
  }
}
set south_centre [expr { ($row_bottom - [$core_box yMin]) * $to_um / 2 }]
set north_rows [expr { ($port_top - [$core_box yMin]) * $to_um + $::env(MACRO_ROWS_HALO_Y) }]
set north_centre [expr { ($north_rows + ([$core_box yMax] - [$core_box yMin]) * $to_um) / 2 }]
set m6_count [expr { round(($north_centre - $south_centre) / 10.8) }]
set m6_pitch [expr { round(1000 * ($north_centre - $south_centre) / $m6_count) / 1000.0 }]
set south_offset [expr { $south_centre - $m6_pair / 2 }]
utl::report [format "M6 straps: pitch %.3f um, pairs centred at %.3f and %.3f um above the core" \
  $m6_pitch $south_centre [expr { $south_centre + $m6_count * $m6_pitch }]]

# Cell rails and straps as in the partition, but M5 at half its pitch: the
# rails of the reorder store's control column and the south strip dropped
# most of the static budget between M5 straps 5.4 um apart
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $south_offset

# Mesh over the whole die. The M8 and M9 pitch holds the static drop under
# the top's share at 50 um bumps with about 40 mW in each partition.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0

# Vias between M6 and M7, and between M8 and M9, are spread to the deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M6 supply straps to the M7 mesh
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells gre_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M4 supply pins to the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid srams -layers {M4 M5}
