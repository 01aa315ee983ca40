# ============================================================================
# floorplan.tcl   Die and core outline from the partition and SRAM sizes
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

# Outline
lassign [outline_size] width height
set margin $::plan(core_margin)
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]

# Utilization of the top's own region
lassign [master_size gre_port] port_w port_h
set cell_area 0.0
set sram_area 0.0
set port_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  switch -glob -- [$master getName] {
    gre_port { set port_area [expr { $port_area + $area }] }
    fakeram* { set sram_area [expr { $sram_area + $area }] }
    default  { set cell_area [expr { $cell_area + $area }] }
  }
}
set core_area [expr { ($width - 2 * $margin) * ($height - 2 * $margin) }]
set own_area [expr { $core_area - $port_area }]
set utilization [expr { 100.0 * ($cell_area + $sram_area) / $own_area }]

puts "Outline"
puts [format "  partition         %8.2f x %7.2f um" $port_w $port_h]
puts [format "  channel           %8.2f um" [expr { ($width - 2 * $::plan(side_edge) - 8 * $port_w) / 7 }]]
puts [format "  die               %8.2f x %7.2f um  (%.3f : 1)" $width $height [expr { $width / $height }]]
puts [format "  south strip       %8.2f um" [expr { $height - $::plan(north_channel) - $port_h - $::plan(merge_band) \
  - [lindex [master_size fakeram_256x128] 1] }]]
puts [format "  top cells         %8.0f um2" $cell_area]
puts [format "  top SRAMs         %8.0f um2" $sram_area]
puts [format "  top region        %8.0f um2  (core less partition footprints)" $own_area]
puts [format "  top utilization   %8.1f %%" $utilization]
