# ============================================================================
# pdn.tcl   Partition power grid: M1/M2 rails, M5/M6 straps, M6 pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M6 straps above the reserved region
# ----------------------------------------------------------------------------
# The floorplan leaves the south third of M6 to the top, so the VDD and VSS
# pairs start 1 um above it and repeat every 10.8 um to the north edge, with
# one more pair in the middle of the south third. The straps are the
# partition's supply pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend reserved [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set reserved [lsort -real -index 0 $reserved]
if {[llength $reserved] != 2} {
    utl::error FLW 901 "pdn.tcl needs the two parts of the reserved M6 region of the floorplan, found [llength $reserved]"
}
set reserved_top [lindex $reserved 1 1]
set gap_middle   [expr {([lindex $reserved 0 1] + [lindex $reserved 1 0]) / 2.0}]

set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   10.8
set pair_width [expr {2 * $m6_width + $m6_spacing}]
set core_y0    [expr {[$core yMin] / double($dbu)}]
set core_y1    [expr {[$core yMax] / double($dbu)}]
set m6_offset  [expr {$reserved_top - $core_y0 + 1.0}]
set m6_count   [expr {int(($core_y1 - $core_y0 - $m6_offset - $pair_width) / $m6_pitch) + 1}]

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um halve the rail length to a strap: at 5.4 um the
# static drop was 0.94%, over the partition's share of 0.75%
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset -number_of_straps $m6_count
# One pair in the gap in the middle of the reserved region
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset [expr {$gap_middle - $pair_width / 2.0 - $core_y0}] -number_of_straps 2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
