# ============================================================================
# floorplan.tcl   Partition floorplan: reserved M6 region, scan flops
# ============================================================================
# Runs after the floorplan is initialized (POST_FLOORPLAN_TCL).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Reserved M6 region
# ----------------------------------------------------------------------------
# The top's beat chains run east to west under the partition row, in the
# merge band and on M6 over the partitions. The south third of the die is
# obstructed on M6 here and left to the top. It adjoins the band, so the
# top's wires reach it across the south edge; bands spread over the height
# left the top's router most of them out of reach (top run r17: the band
# nearest the edge full, the fourth a quarter used). The supply straps lie
# north of it, but for one pair in a 1.6 um gap in its middle, without which
# the south third dropped 0.90% (sign-off r9 of the partition) against its
# 0.75%. The region reaches as far beyond a third as the gap takes.
set pair_gap     1.6
set reserved_top [expr {$die_height / 3.0 + $pair_gap}]
set gap_bottom   [expr {($reserved_top - $pair_gap) / 2.0}]
create_obstruction -layer M6 -region [list 0 0 $die_width $gap_bottom]
create_obstruction -layer M6 -region [list 0 [expr {$gap_bottom + $pair_gap}] $die_width $reserved_top]

# Track count
set m6_pitch        [expr {[[[$block getTech] findLayer M6] getPitch] / double($dbu)}]
set m6_tracks       [expr {int($die_height / $m6_pitch)}]
set reserved_tracks [expr {int(($reserved_top - $pair_gap) / $m6_pitch)}]
utl::report "M6 reserved: south [format %.3f $reserved_top] um,\
    $reserved_tracks of $m6_tracks horizontal tracks left to the top"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common scan.tcl]
swap_scan_flops scan_en

# The swap drops the exceptions that named the plain flops, so the
# constraints are read again on the scan flops
read_sdc $::env(GRE_SDC)
