# ============================================================================
# regions.tcl   Placement regions of the merge chains and the slices
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]
array set region [plan_regions]

# Cell density that sizes each region
set ::region_density 0.4

# ------------------------------------------------------------------
# Registers by connectivity
# ------------------------------------------------------------------
proc registers_from { pins } {
  set registers {}
  foreach endpoint [get_fanout -from $pins -endpoints_only] {
    if { ![get_property $endpoint is_port] } {
      lappend registers [get_full_name [get_cells -of_objects $endpoint]]
    }
  }
  return [lsort -unique $registers]
}

proc registers_into { pins } {
  set registers {}
  foreach startpoint [get_fanin -to $pins -startpoints_only] {
    if { ![get_property $startpoint is_port] } {
      lappend registers [get_full_name [get_cells -of_objects $startpoint]]
    }
  }
  return [lsort -unique $registers]
}

proc common { first second } {
  set shared {}
  foreach name $first {
    if { [lsearch -sorted $second $name] >= 0 } {
      lappend shared $name
    }
  }
  return $shared
}

# Hierarchy shared by a set of names, up to its last separator
proc shared_hierarchy { names } {
  set first [lindex $names 0]
  set length [string length $first]
  foreach name $names {
    set same 0
    while { $same < $length && [string index $name $same] eq [string index $first $same] } {
      incr same
    }
    set length $same
  }
  return [string range $first 0 [string last . [string range $first 0 [expr { $length - 1 }]]]]
}

proc output_pins { names } {
  return [get_pins -of_objects [get_cells $names] -filter "direction == output"]
}

# First registers of a partition's beat bus; the handshake goes to the arbiter
proc beat_registers { inst } {
  set pins [get_pins -of_objects [get_cells [$inst getName]] \
    -filter "direction == output && name =~ beat_* && name != beat_req && name != beat_bank && name != beat_urgent"]
  return [registers_from $pins]
}

# Registers with the logic in front of their data pins, their output
# inverters and their clock gates, leaving out cells that an earlier group
# took
proc with_logic { registers } {
  set pins [get_pins -of_objects [get_cells $registers] \
    -filter "direction == input && is_clock == false && name != SE && name != SI"]
  set cells $registers
  foreach cell [get_fanin -to $pins -only_cells] {
    if { [get_full_name $cell] ne "" && ![get_property $cell is_sequential] \
      && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      lappend cells [get_full_name $cell]
    }
  }
  # A scan flop has only QN, so most registers drive an inverter, which
  # stays beside them
  set block [ord::get_db_block]
  foreach name $registers {
    foreach iterm [[$block findInst $name] getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]] } {
          lappend cells [[$load getInst] getName]
        }
      }
    }
  }
  foreach name $registers {
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    if { $clock_net eq "NULL" } {
      continue
    }
    foreach iterm [$clock_net getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  set free {}
  foreach cell [lsort -unique $cells] {
    if { ![info exists ::taken($cell)] } {
      lappend free $cell
    }
  }
  return $free
}

# with_logic, less the cells that only foreign registers feed: a row mux
# in front of the dispatcher's registers that reads another unit's registers
# alone is placed free, so that it stays with the wide side (run r24: the
# translator's 200 row bits crossed the west half of the die to the
# dispatcher's column, where their mux sat)
proc own_logic { registers } {
  set reached {}
  foreach cell [get_fanout -from [output_pins $registers] -only_cells] {
    dict set reached [get_full_name $cell] 1
  }
  set block [ord::get_db_block]
  set kept {}
  set freed 0
  foreach name [with_logic $registers] {
    set master [[$block findInst $name] getMaster]
    if { [dict exists $reached $name] || [get_property [get_cells $name] is_sequential] || [string match ICG* [$master getName]] } {
      lappend kept $name
    } else {
      incr freed
    }
  }
  puts [format "  %d cells fed only by other units' registers stay free" $freed]
  return $kept
}

proc cell_area { cells } {
  set area 0.0
  foreach cell $cells {
    set master [[[ord::get_db_block] findInst $cell] getMaster]
    set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  return $area
}

# Group of cells kept inside one box (um)
proc place_group { name cells x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set to_dbu [$block getDbUnitsPerMicron]
  set group_region [odb::dbRegion_create $block $name]
  odb::dbBox_create $group_region [expr { round($x0 * $to_dbu) }] [expr { round($y0 * $to_dbu) }] \
    [expr { round($x1 * $to_dbu) }] [expr { round($y1 * $to_dbu) }]
  $group_region setRegionType SUGGESTED
  set group [odb::dbGroup_create $group_region $name]
  foreach cell $cells {
    $group addInst [$block findInst $cell]
    set ::taken($cell) 1
    set ::group_of($cell) $name
  }
  puts [format "  %-12s %6d cells %6.0f um2 in %7.2f %7.2f %7.2f %7.2f  %3.0f%%" $name [llength $cells] \
    [cell_area $cells] $x0 $y0 $x1 $y1 [expr { 100 * [cell_area $cells] / (($x1 - $x0) * ($y1 - $y0)) }]]
}

# Width of a band region that holds the cells at the set density
proc band_width { cells height } {
  return [expr { [cell_area $cells] / ($height * $::region_density) }]
}

# ------------------------------------------------------------------
# Slices: write and output registers in the channel of their pair
# ------------------------------------------------------------------
puts "Placement regions"
set slice_cells {}
set slice 0
foreach pair [reorder_slices] {
  lassign $pair bank0 bank1
  set write_pins [get_pins -of_objects [get_cells [list [$bank0 getName] [$bank1 getName]]] -filter "name =~ wd_in*"]
  set read_pins [get_pins -of_objects [get_cells [list [$bank0 getName] [$bank1 getName]]] -filter "name =~ rd_out*"]
  set registers [lsort -unique [concat [registers_into $write_pins] [registers_from $read_pins]]]
  lappend slice_cells {*}$registers
  foreach name $registers {
    set ::slice_of($name) $slice
  }
  set slice_registers($slice) $registers
  set slice_box($slice) [list [expr { [microns [[$bank0 getBBox] xMax]] + $::env(MACRO_ROWS_HALO_X) }] \
    [expr { $region(row_bottom) + $::env(MACRO_ROWS_HALO_Y) }] \
    [expr { [microns [[$bank1 getBBox] xMin]] - $::env(MACRO_ROWS_HALO_X) }] \
    [expr { $region(row_top) - $::env(MACRO_ROWS_HALO_Y) }]]
  incr slice
}

# ------------------------------------------------------------------
# Merge chains in the band: mid registers under the pair boundaries, the
# chain ends at the centre, and between them a root register if the chain
# ends do not feed the slices' write registers directly. Each stage is cut
# into the 128-bit groups of the slices, laid out in slice order, so that
# the bits of a slice run toward it from stage to stage.
# ------------------------------------------------------------------
set partitions [port_partitions]
for { set plane 0 } { $plane < 8 } { incr plane } {
  set first($plane) [beat_registers [lindex $partitions $plane]]
}
# Chain joins: the OR gates that each partition's beat pins load. Partition
# 0 joins partition 1's gates and partition 7 partition 6's. They are taken
# here, ahead of the chain registers whose logic they feed.
proc beat_loads { inst } {
  set loads {}
  set pins [get_pins -of_objects [get_cells [$inst getName]] \
    -filter "direction == output && name =~ beat_* && name != beat_req && name != beat_bank && name != beat_urgent"]
  foreach pin $pins {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { ![get_property $cell is_sequential] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
        lappend loads [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $loads]
}

for { set plane 1 } { $plane < 7 } { incr plane } {
  set join($plane) [beat_loads [lindex $partitions $plane]]
  if { [llength $join($plane)] == 0 } {
    error "merge chain: no join gates under partition $plane"
  }
  foreach cell $join($plane) {
    set ::taken($cell) 1
  }
}
foreach { head next } {0 1 7 6} {
  set outside {}
  foreach cell [beat_loads [lindex $partitions $head]] {
    if { [lsearch -sorted $join($next) $cell] < 0 } {
      lappend outside $cell
    }
  }
  if { [llength $outside] } {
    error "merge chain: partition $head loads [llength $outside] gates outside partition $next's joins"
  }
}

set west_mid [common $first(0) $first(1)]
set west_end [common $first(2) $first(3)]
set east_end [common $first(5) $first(4)]
set east_mid [common $first(7) $first(6)]
set root {}
set slice_cells [lsort -unique $slice_cells]
foreach name [common [registers_from [output_pins $west_end]] [registers_from [output_pins $east_end]]] {
  if { [lsearch -sorted $slice_cells $name] < 0 } {
    lappend root $name
  }
}
# The arbiter takes every partition's handshake and sits with the root
set handshake_pins {}
foreach inst $partitions {
  lappend handshake_pins {*}[get_pins -of_objects [get_cells [$inst getName]] \
    -filter "name == beat_req || name == beat_bank || name == beat_urgent"]
}
foreach name [registers_from $handshake_pins] {
  if { [lsearch -sorted $root $name] < 0 } {
    lappend root $name
  }
}

# So do the merge's other registers, found under the hierarchy that the
# chain registers share, but for those that load only clock-gate enables or
# partition pins (a word group's clear flag, a partition's grant): placed
# free, each goes to its one load.
proc loads_gates_or_blocks { name } {
  foreach endpoint [get_fanout -from [output_pins $name] -endpoints_only] {
    if { [get_property $endpoint is_port] } {
      return 0
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getMaster]
    if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
      return 0
    }
  }
  return 1
}

set merge_level [shared_hierarchy [concat $west_mid $east_mid]]
if { $merge_level ne "" } {
  foreach cell [get_cells -filter "is_sequential == true" ${merge_level}*] {
    set name [get_full_name $cell]
    if { [lsearch -sorted $west_mid $name] < 0 && [lsearch -sorted $east_mid $name] < 0 \
      && [lsearch -sorted $west_end $name] < 0 && [lsearch -sorted $east_end $name] < 0 \
      && ![loads_gates_or_blocks $name] } {
      lappend root $name
    }
  }
}
set root [lsort -unique $root]

foreach stage {west_mid west_end east_end east_mid} {
  if { [llength [set $stage]] == 0 } {
    error "merge chain: no registers found for $stage"
  }
}

# The joins take a strip along the top of the band, under their
# partitions' pins; the other groups share the rest of its height.
set join_strip 5.4
set band_low [expr { $region(band_bottom) + $::env(MACRO_ROWS_HALO_Y) }]
set band_high [expr { $region(band_top) - $::env(MACRO_ROWS_HALO_Y) - $join_strip }]
set band_height [expr { $band_high - $band_low }]

# Registers by the slice that their bits reach; bits that reach several
# slices (slot, controls) form a group of their own
proc split_by_slice { registers } {
  set groups {}
  foreach name $registers {
    set slices {}
    foreach target [registers_from [output_pins $name]] {
      if { [info exists ::slice_of($target)] } {
        lappend slices $::slice_of($target)
      }
    }
    set slices [lsort -unique $slices]
    set key [expr { [llength $slices] == 1 ? [lindex $slices 0] : "shared" }]
    dict lappend groups $key $name
  }
  return $groups
}

proc data_pins { registers } {
  return [get_pins -of_objects [get_cells $registers] \
    -filter "direction == input && is_clock == false && name != SE && name != SI"]
}

# Logic from one set of registers into another
proc logic_between { from to } {
  set reached {}
  foreach cell [get_fanout -from [output_pins $from] -only_cells -levels 4] {
    dict set reached [get_full_name $cell] 1
  }
  set cells {}
  foreach cell [get_fanin -to [data_pins $to] -only_cells -levels 4] {
    set name [get_full_name $cell]
    if { [dict exists $reached $name] && ![get_property $cell is_sequential] \
      && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      lappend cells $name
    }
  }
  return [lsort -unique $cells]
}

# Chain ends: both chains' groups of a slice together, with the OR that
# joins them, so that one word runs from the band to each slice
set ends [split_by_slice [concat $west_end $east_end]]
dict for { slice names } $ends {
  foreach name $names {
    set ::slice_of($name) $slice
  }
}
set end_cells {}
dict for { slice names } $ends {
  set cells $names
  if { $slice ne "shared" } {
    lappend cells {*}[logic_between $names $slice_registers($slice)]
  }
  foreach cell $cells {
    set ::taken($cell) 1
  }
  dict set end_cells $slice $cells
}

# Slices: write and output registers in the channel of their pair
for { set slice 0 } { $slice < 8 } { incr slice } {
  place_group slice_$slice [with_logic $slice_registers($slice)] {*}$slice_box($slice)
  set slice_x($slice) [expr { ([lindex $slice_box($slice) 0] + [lindex $slice_box($slice) 2]) / 2 }]
}

# Band groups. Each stage aims at its place (mid stages under their pair
# boundary, ends and root at the centre), and its slice groups aim a little
# apart in slice order, so that packing lays them out in that order.
foreach { stage left right } {west_mid 1 2 east_mid 5 6} {
  set left_box [[lindex $partitions $left] getBBox]
  set right_box [[lindex $partitions $right] getBBox]
  set aim($stage) [microns [expr { ([$left_box xMax] + [$right_box xMin]) / 2 }]]
}

# A box is at least a few flops wide, or detailed placement can't fit them
set band_min_width 4.32
set band_items {}
proc band_item { name cells aim } {
  upvar band_items band_items band_height band_height band_min_width band_min_width
  # A cell belongs to the first item that lists it: the end registers' logic
  # cones reach back through the joins to the mid registers' inverters.
  foreach cell $cells {
    set ::taken($cell) 1
  }
  if { [llength $cells] } {
    lappend band_items [list $name $cells $aim [expr { max($band_min_width, [band_width $cells $band_height]) }]]
  }
}

foreach stage {west_mid east_mid} {
  dict for { slice names } [split_by_slice [set $stage]] {
    set order [expr { $slice eq "shared" ? 3.5 : $slice }]
    band_item ${stage}_$slice [with_logic $names] [expr { $aim($stage) + 0.01 * ($order - 3.5) }]
  }
}
band_item root [with_logic $root] $region(root_x)
dict for { slice cells } $end_cells {
  set names {}
  foreach cell $cells {
    if { [get_property [get_cells $cell] is_sequential] } {
      lappend names $cell
    }
  }
  set cells [lsort -unique [concat $cells [with_logic $names]]]
  if { $slice eq "shared" } {
    band_item end_shared $cells $region(root_x)
  } else {
    band_item end_$slice $cells [expr { $region(root_x) + 0.01 * ($slice - 3.5) }]
  }
}

# Plane links: each is the hierarchy of the registers behind its
# partition's request pins, and sits in the band under those pins
set link_levels {}
for { set plane 0 } { $plane < 8 } { incr plane } {
  set inst [lindex $partitions $plane]
  set request_inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name =~ req_*"]
  set level [shared_hierarchy [registers_into $request_inputs]]
  if { $level eq "" } {
    error "plane link $plane: the registers behind [$inst getName]'s request pins share no hierarchy"
  }
  lappend link_levels $level
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [string match req_* [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      set pin_x [expr { $pin_x + [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
      incr pin_count
    }
  }
  set link_registers [lmap cell [get_cells -filter "is_sequential == true" ${level}*] { get_full_name $cell }]
  band_item link_$plane [with_logic $link_registers] [expr { $pin_x / $pin_count }]
}

# Boxes in the order of their aims, packed without overlap, each cluster
# of touching boxes at the width-weighted mean of its members' aims
proc cluster_left { cluster x_min x_max } {
  set offset 0.0
  set weighted 0.0
  foreach item $cluster {
    lassign $item name cells aim width
    set weighted [expr { $weighted + $width * ($aim - $width / 2 - $offset) }]
    set offset [expr { $offset + $width }]
  }
  set left [expr { $weighted / $offset }]
  return [list [expr { min(max($left, $x_min), $x_max - $offset) }] $offset]
}

set band_x0 [lindex $region(core) 0]
set band_x1 [lindex $region(core) 2]
set clusters {}
foreach item [lsort -real -index 2 $band_items] {
  set cluster [list $item]
  while { [llength $clusters] } {
    lassign [cluster_left [lindex $clusters end] $band_x0 $band_x1] last_left last_width
    lassign [cluster_left $cluster $band_x0 $band_x1] left
    if { $last_left + $last_width <= $left } {
      break
    }
    set cluster [concat [lindex $clusters end] $cluster]
    set clusters [lrange $clusters 0 end-1]
  }
  lappend clusters $cluster
}
set band_used 0.0
foreach item $band_items {
  set band_used [expr { $band_used + [lindex $item 3] }]
}
if { $band_used > $band_x1 - $band_x0 } {
  error [format "merge band: its groups need %.1f um at density %.2f, over the %.1f um of the band" \
    $band_used $::region_density [expr { $band_x1 - $band_x0 }]]
}
puts [format "  band          %.1f of %.1f um in use" $band_used [expr { $band_x1 - $band_x0 }]]
foreach cluster $clusters {
  lassign [cluster_left $cluster $band_x0 $band_x1] x
  foreach item $cluster {
    lassign $item name cells target width
    place_group $name $cells $x $band_low [expr { $x + $width }] $band_high
    set x [expr { $x + $width }]
  }
}

for { set plane 1 } { $plane < 7 } { incr plane } {
  place_group join_$plane $join($plane) $region(port_x,$plane) $band_high \
    [expr { $region(port_x,$plane) + $region(port_w) }] [expr { $band_high + $join_strip }]
}

# ------------------------------------------------------------------
# Reorder store's own registers (valid bits, head, host control) and the
# dispatcher in the column between pairs 3 and 4, under the root
# ------------------------------------------------------------------
# The store's hierarchy is the common start of the reorder macros' names;
# its slices are the next level, whose registers stay with their pairs
set macro_names {}
foreach inst [instances_of fakeram_256x128] {
  lappend macro_names [string map {\\ ""} [$inst getName]]
}
set prefix [shared_hierarchy $macro_names]
set first_name [lindex $macro_names 0]
regexp {^[^.\[]*} [string range $first_name [string length $prefix] end] slice_level

set control {}
if { $prefix eq "" } {
  error "reorder store: its macros share no hierarchy"
}
foreach cell [get_cells -filter "is_sequential == true" ${prefix}*] {
  set name [get_full_name $cell]
  if { ![string match "$prefix$slice_level*" $name] && [lsearch -sorted $root $name] < 0 } {
    lappend control $name
  }
}
if { [llength $control] == 0 } {
  error "reorder store: no control registers found"
}
set control [with_logic $control]

# The dispatcher is the unit whose registers load most of the links'
# registers
foreach level $link_levels {
  set link_registers [get_cells -filter "is_sequential == true" ${level}*]
  foreach name [registers_into [data_pins $link_registers]] {
    if { ![string match ${level}* $name] && [regexp {^([^.]+)\.} $name -> unit] } {
      incr loads($unit)
    }
  }
}
set dispatch_unit ""
foreach unit [array names loads] {
  if { $dispatch_unit eq "" || $loads($unit) > $loads($dispatch_unit) } {
    set dispatch_unit $unit
  }
}
if { $dispatch_unit eq "" } {
  error "dispatcher: no unit loads the plane links"
}
set dispatch_level $dispatch_unit.
set dispatch [own_logic [lmap cell [get_cells -filter "is_sequential == true" ${dispatch_level}*] { get_full_name $cell }]]

# The column is shared by area: the dispatcher on top, toward the root and
# the partitions' request pins, the store's control below, toward the host
# pins. The retire loop closes across the line between them.
set column_x0 [expr { $region(control_x0) + $::env(MACRO_ROWS_HALO_X) }]
set column_x1 [expr { $region(control_x1) - $::env(MACRO_ROWS_HALO_X) }]
set column_y0 [expr { $region(row_bottom) + $::env(MACRO_ROWS_HALO_Y) }]
set column_y1 [expr { $region(row_top) - $::env(MACRO_ROWS_HALO_Y) }]
set control_area [cell_area $control]
set dispatch_area [cell_area $dispatch]
set column_split [expr { $column_y0 + ($column_y1 - $column_y0) * $control_area / ($control_area + $dispatch_area) }]
set column_split [expr { $region(row_bottom) + [snap_up [expr { $column_split - $region(row_bottom) }] $::plan(row_height)] }]
place_group reorder $control $column_x0 $column_y0 $column_x1 $column_split
place_group dispatch $dispatch $column_x0 $column_split $column_x1 $column_y1

# ------------------------------------------------------------------
# Core reset synchronizers, each with the registers that it resets
# ------------------------------------------------------------------
# The raw reset reaches the synchronizers' reset pins and the partitions.
# Each synchronizer joins the group that holds most of the registers that
# it resets. The one whose registers are in no group resets the front end
# (configuration, commands, index fetch, key cache, translation): the
# units that hold those registers form a group in the west region with it,
# so that their logic is not spread into the free space east of the row.
set block [ord::get_db_block]
set synchronizers {}
foreach endpoint [get_fanout -from [get_ports core_rst_n] -endpoints_only] {
  if { [get_property $endpoint is_port] } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  dict lappend synchronizers [string range $name 0 [string last . $name]] $name
}
dict for { level names } $synchronizers {
  set names [lsort -unique $names]
  set targets [registers_from [output_pins $names]]

  # A pin synchronizer resets no register of its own: it stays free,
  # beside its gates
  set reset_registers {}
  foreach target $targets {
    if { [lsearch -exact $names $target] < 0 } {
      lappend reset_registers $target
    }
  }
  if { [llength $reset_registers] == 0 } {
    puts [format "  %-12s stays free" $level]
    continue
  }
  array unset votes
  foreach target $targets {
    if { [lsearch -exact $names $target] < 0 && [info exists ::group_of($target)] } {
      incr votes($::group_of($target))
    }
  }
  set best ""
  foreach name [array names votes] {
    if { $best eq "" || $votes($name) > $votes($best) } {
      set best $name
    }
  }
  if { $best ne "" } {
    set group [$block findGroup $best]
    foreach name $names {
      $group addInst [$block findInst $name]
      set ::group_of($name) $best
    }
    puts [format "  %-12s joins %s" $level $best]
    continue
  }

  set units {}
  foreach target $targets {
    if { [regexp {^([^.]+\.)} $target -> unit] && ![info exists ::taken($target)] } {
      lappend units $unit
    }
  }
  set front $names
  foreach unit [lsort -unique $units] {
    foreach cell [get_cells -filter "is_sequential == true" ${unit}*] {
      lappend front [get_full_name $cell]
    }
  }
  set front [lsort -unique $front]
  place_group front [with_logic $front] $region(west_x0) [lindex $region(core) 1] \
    [expr { $region(west_x1) - $::env(MACRO_ROWS_HALO_X) }] $region(band_top)
}
