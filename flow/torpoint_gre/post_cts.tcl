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
# Repair settings that only the installed router takes (port buffers kept,
# no buffers against crosstalk) come from TOP_REPAIR_TCL
if { [info exists ::env(TOP_REPAIR_TCL)] } {
  source $::env(TOP_REPAIR_TCL)
}
source [file join [file dirname [info script]] .. common post_cts.tcl]

# ------------------------------------------------------------------
# Hold of the chain inputs in shift
# ------------------------------------------------------------------
# The functional constraints hold scan_en at 0 and cut the scan_in ports, so
# the repair above never sees the shift paths from a chain input to its
# first flop. In r26 sign-off's shift mode found hold short there by up to
# 99.9 ps (scan_in[48] to its chain's first flop, whose leaf is later than
# the mean arrival that the port's budget counts from). Here scan_en is set
# to 1 for one hold repair, with the scan inputs timed as the shift mode
# times them (minimum input delay 0 at the mean arrival of their clock),
# and then the functional constraints are read again. Leaving scan_en free
# for the whole repair instead (r31) made routing far worse. Only paths from
# ports are repaired here: the chains' hops between registers keep the hold
# of the functional repair, and sign-off's shift mode met them on r26. The
# margin is 20 ps above the flow's, as the placement's estimates are.
set shift_hold_margin [expr { $::env(HOLD_SLACK_MARGIN) + 20 }]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -hold -from [all_registers]
estimate_parasitics -placement
utl::report "Shift hold repair at the chain inputs, margin $shift_hold_margin ps"
repair_timing -hold -hold_margin $shift_hold_margin
report_worst_slack -min -digits 1
unset_path_exceptions -hold -from [all_registers]
unset_case_analysis [get_ports scan_en]
source $::env(GRE_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
detailed_placement
check_placement -verbose
