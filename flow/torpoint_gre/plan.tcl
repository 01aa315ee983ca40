# ============================================================================
# plan.tcl   Floorplan sizes and object queries of the top
# ============================================================================

# ------------------------------------------------------------------
# Sizes in um
# ------------------------------------------------------------------
# Column from north to south: north channel, partition row, merge band,
# reorder row, south strip. The die is the smallest rectangle of the set
# aspect ratio that holds the row with its channels and this column.
set ::plan(aspect)          2.5
set ::plan(core_margin)     0.54
set ::plan(north_channel)   3.24
set ::plan(side_edge)       4.32
set ::plan(channel_min)     2.16
set ::plan(channel_max)    12.0
set ::plan(merge_band)     28.08
set ::plan(south_min)       4.32

# Reorder row: eight pairs, pins facing across the slice channel, and a
# column in the middle for the store's valid bits, head and host control.
# The dispatcher shares the column, because the retire loop runs from the
# head to the dispatcher's slot ring in one cycle.
set ::plan(slice_channel)  10.0
set ::plan(pair_gap)        2.0
set ::plan(control_column) 40.0
set ::plan(row_offset)      0.0
set ::plan(stack_gap)       0.27

# Placement grid
set ::plan(site_width)      0.054
set ::plan(row_height)      0.27

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

proc microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ------------------------------------------------------------------
# Object queries
# ------------------------------------------------------------------
proc instances_of { master_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Partitions in plane order, read from the port that drives each port_clk pin
proc port_partitions { } {
  set ordered {}
  foreach inst [instances_of gre_port] {
    set plane ""
    set net [[$inst findITerm port_clk] getNet]
    foreach bterm [$net getBTerms] {
      regexp {^port_clk_([0-9]+)$} [$bterm getName] -> plane
    }
    if { $plane == "" } {
      error "partition [$inst getName]: port_clk is not driven by a port_clk_N port"
    }
    lappend ordered [list $plane $inst]
  }
  set partitions {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend partitions [lindex $entry 1]
  }
  return $partitions
}

# Reorder macros as eight pairs {bank0 bank1} in slice order. The slice of a
# macro is the 128-bit group of host_data that its read data reaches.
proc reorder_slices { } {
  set macros [instances_of fakeram_256x128]
  if { [llength $macros] != 16 } {
    error "expected 16 reorder macros, found [llength $macros]"
  }
  set width [llength [get_pins -of_objects [get_cells [[lindex $macros 0] getName]] -filter "name =~ rd_out*"]]
  foreach inst $macros {
    set slice ""
    set read_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == rd_out\[0\]"]
    foreach endpoint [get_fanout -from $read_pin -endpoints_only] {
      set register [get_cells -of_objects $endpoint]
      foreach output [get_pins -of_objects $register -filter "direction == output"] {
        foreach port [get_fanout -from $output -endpoints_only] {
          if { [regexp {^host_data\[([0-9]+)\]$} [get_full_name $port] -> bit] } {
            set slice [expr { $bit / $width }]
          }
        }
      }
    }
    if { $slice == "" } {
      error "reorder macro [$inst getName]: read data reaches no host_data register"
    }
    lappend members($slice) $inst
  }
  set pairs {}
  for { set k 0 } { $k < 8 } { incr k } {
    if { ![info exists members($k)] || [llength $members($k)] != 2 } {
      error "slice $k does not have two reorder macros"
    }
    lappend pairs $members($k)
  }
  return $pairs
}

# ------------------------------------------------------------------
# Outline and regions
# ------------------------------------------------------------------
proc master_size { pattern } {
  set inst [lindex [instances_of $pattern] 0]
  if { $inst == "" } {
    error "no instance of $pattern"
  }
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Smallest die of the set aspect ratio that holds the row and the column
proc outline_size { } {
  lassign [master_size gre_port] port_w port_h
  lassign [master_size fakeram_256x128] sram_w sram_h
  set column [expr { $::plan(north_channel) + $port_h + $::plan(merge_band) + $sram_h + $::plan(south_min) }]
  set row [expr { 2 * $::plan(side_edge) + 8 * $port_w + 7 * $::plan(channel_min) }]
  set width [expr { max($row, $::plan(aspect) * $column) }]
  set width [snap_up $width [expr { 8 * $::plan(site_width) }]]
  set height [snap_up [expr { $width / $::plan(aspect) }] $::plan(row_height)]
  set channel [expr { ($width - 2 * $::plan(side_edge) - 8 * $port_w) / 7 }]
  if { $channel > $::plan(channel_max) } {
    error [format "outline: channels of %.2f um exceed %.1f um; the partition (%.2f x %.2f um) is too narrow for the column" \
      $channel $::plan(channel_max) $port_w $port_h]
  }
  return [list $width $height]
}

# Regions of the present die, all in um
proc plan_regions { } {
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  lassign [master_size gre_port] port_w port_h
  lassign [master_size fakeram_256x128] sram_w sram_h
  set margin $::plan(core_margin)

  set region(width) $width
  set region(height) $height
  set region(port_w) $port_w
  set region(port_h) $port_h
  set region(channel) [expr { ($width - 2 * $::plan(side_edge) - 8 * $port_w) / 7 }]
  set region(port_y) [expr { $height - $::plan(north_channel) - $port_h }]
  for { set plane 0 } { $plane < 8 } { incr plane } {
    set region(port_x,$plane) [expr { $::plan(side_edge) + $plane * ($port_w + $region(channel)) }]
  }
  set region(root_x) [expr { $region(port_x,4) - $region(channel) / 2 }]

  set region(band_top) $region(port_y)
  set region(band_bottom) [expr { $region(port_y) - $::plan(merge_band) }]
  set region(row_top) $region(band_bottom)
  set region(row_bottom) [expr { $region(row_top) - $sram_h }]
  set region(south_top) $region(row_bottom)

  set pair_w [expr { 2 * $sram_w + $::plan(slice_channel) }]
  set row_w [expr { 8 * $pair_w + 6 * $::plan(pair_gap) + $::plan(control_column) }]
  set region(pair_w) $pair_w
  set region(row_x0) [expr { $region(root_x) - $row_w / 2 + $::plan(row_offset) }]
  set region(row_x1) [expr { $region(row_x0) + $row_w }]
  for { set k 0 } { $k < 8 } { incr k } {
    set region(pair_x,$k) [expr { $region(row_x0) + $k * ($pair_w + $::plan(pair_gap)) }]
    if { $k >= 4 } {
      set region(pair_x,$k) [expr { $region(pair_x,$k) + $::plan(control_column) - $::plan(pair_gap) }]
    }
  }
  set region(control_x0) [expr { $region(pair_x,3) + $pair_w }]
  set region(control_x1) $region(pair_x,4)
  set region(west_x0) $margin
  set region(west_x1) $region(row_x0)
  set region(core) [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
  return [array get region]
}
