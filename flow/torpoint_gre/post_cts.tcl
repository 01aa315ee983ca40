# ============================================================================
# post_cts.tcl   SRAM clocks on the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Ungated leaf nets of the tree
# ------------------------------------------------------------------
# A net is ungated if buffers alone lead from it back to the clock's port
proc ungated_clock { net root } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [$net getName] eq $root } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------
# SRAM clock buffers beside the leaf buffers' level
# ------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own at its clock pin, fed from the
# net that feeds the nearest ungated leaf buffer. The SRAM is then clocked
# one buffer below that net, as the registers under that leaf are. Hung on
# a far leaf net instead, the reorder macros were clocked up to 935 ps late
# and cost hold buffers on every input.
set leaf_inputs {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] } {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  if { $net ne "NULL" } {
    lappend leaf_inputs [list {*}[pin_centre $input] $net]
  }
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $::sram_clocks {
  lassign $entry name root
  set sram [$block findInst $name]
  set sram_pin [$sram findITerm clk]
  lassign [pin_centre $sram_pin] x y
  set best ""
  set best_distance 0
  foreach leaf $leaf_inputs {
    lassign $leaf lx ly net
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best ne "" && $distance >= $best_distance } {
      continue
    }
    set net_name [$net getName]
    if { ![info exists ungated($net_name)] } {
      set ungated($net_name) [ungated_clock $net $root]
    }
    if { $ungated($net_name) } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 931 "no ungated leaf buffer near SRAM $name"
  }

  # The buffer stands just outside the macro edge that holds the pin
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$count]
  set clock_net [odb::dbNet_create $block sram_clock_net_$count]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock_net
  $sram_pin connect $clock_net
  set macro_box [$sram getBBox]
  set clearance [expr { round(1.2 * $dbu) }]
  if { abs($x - [$macro_box xMax]) < abs($x - [$macro_box xMin]) } {
    set buffer_x [expr { [$macro_box xMax] + $clearance }]
  } else {
    set buffer_x [expr { [$macro_box xMin] - $clearance - [$buffer_master getWidth] }]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  utl::report [format "Clock tree: %s on its own buffer from %s, %.1f um from that leaf buffer" $name \
    [$best getName] [expr { $best_distance / double($dbu) }]]
  incr count
}
global_connect

# ------------------------------------------------------------------
# Constraints on the built tree and timing repair
# ------------------------------------------------------------------
source [file join [file dirname [info script]] .. common post_cts.tcl]
