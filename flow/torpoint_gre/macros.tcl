# ============================================================================
# macros.tcl   Partition row, reorder row and front-end SRAMs
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]
array set region [plan_regions]
lassign [master_size fakeram_256x128] sram_w sram_h

# Partition row, plane 0 in the west
set plane 0
foreach inst [port_partitions] {
  place_macro -macro_name [$inst getName] -location [list $region(port_x,$plane) $region(port_y)] -orientation R0
  incr plane
}

# Reorder row: bank 0 mirrored so that both banks' pins face the slice channel
set slice 0
foreach pair [reorder_slices] {
  lassign $pair bank0 bank1
  set x $region(pair_x,$slice)
  place_macro -macro_name [$bank0 getName] -location [list $x $region(row_bottom)] -orientation MY
  place_macro -macro_name [$bank1 getName] -location [list [expr { $x + $sram_w + $::plan(slice_channel) }] $region(row_bottom)] -orientation R0
  incr slice
}

# Front-end SRAMs at the west edge: key cache around its own channel, index store below.
# The upper SRAMs' first read pin stands 48 nm above their lower edge; abutted,
# the router could reach it only within spacing of the lower SRAMs' top supply
# strap (r26, r32), so a row's height is left between them.
lassign [master_size fakeram_256x64] key_w key_h
lassign [master_size fakeram7_256x32] index_w index_h
set west_x $region(west_x0)
set east_x [expr { $west_x + $key_w + $::plan(slice_channel) }]
set upper_y [expr { $region(row_top) - $key_h }]
set lower_y [expr { $region(row_top) - $key_h - $index_h - $::plan(stack_gap) }]

lassign [instances_of fakeram_256x64] key_a key_b key_c
place_macro -macro_name [$key_a getName] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [$key_b getName] -location [list $west_x $lower_y] -orientation MY
place_macro -macro_name [$key_c getName] -location [list $east_x $upper_y] -orientation R0

lassign [instances_of fakeram7_256x32] index_a index_b
place_macro -macro_name [$index_a getName] -location [list $east_x $lower_y] -orientation R0
place_macro -macro_name [$index_b getName] -location [list [expr { $east_x + $index_w }] $lower_y] -orientation MY

# Fix every macro
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    if { [string match fakeram* [[$inst getMaster] getName]] } {
      lappend srams $inst
    }
  }
}

# Soft blockages in the gaps between SRAM backs; channels that pins face stay open
proc pins_on_edge { inst x } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    if { abs([microns [expr { [$box xMin] - $x }]]) < 0.5 || abs([microns [expr { [$box xMax] - $x }]]) < 0.5 } {
      return 1
    }
  }
  return 0
}

set gaps 0
foreach left $srams {
  set left_box [$left getBBox]
  foreach right $srams {
    set right_box [$right getBBox]
    set gap [microns [expr { [$right_box xMin] - [$left_box xMax] }]]
    set overlap_low [expr { max([$left_box yMin], [$right_box yMin]) }]
    set overlap_high [expr { min([$left_box yMax], [$right_box yMax]) }]
    if { $gap <= 0 || $gap > $::plan(slice_channel) + 5 || $overlap_high <= $overlap_low } {
      continue
    }
    if { [pins_on_edge $left [$left_box xMax]] || [pins_on_edge $right [$right_box xMin]] } {
      continue
    }
    create_blockage -soft -region [list [microns [$left_box xMax]] [microns $overlap_low] \
      [microns [$right_box xMin]] [microns $overlap_high]]
    incr gaps
  }
}
puts "Soft blockages in $gaps SRAM gaps"

# Soft blockages beside and between the partitions and east of the reorder
# row, which the plan leaves to routing. Global placement may spread into
# the partition row's; they are closed before repair (repair_room.tcl).
set ports [port_partitions]
set edges [list [lindex $region(core) 0]]
foreach inst $ports {
  lappend edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}
lappend edges [lindex $region(core) 2]
foreach { west east } $edges {
  if { $east > $west } {
    create_blockage -soft -region [list $west $region(band_top) $east [lindex $region(core) 3]]
  }
}
create_blockage -soft -region [list [expr { $region(row_x1) + $::env(MACRO_ROWS_HALO_X) }] [lindex $region(core) 1] \
  [lindex $region(core) 2] $region(band_bottom)]
