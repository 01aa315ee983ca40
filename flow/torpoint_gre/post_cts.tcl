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
# SRAM clock buffers at the registers' arrival
# ------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own at its clock pin (the pin loads
# 25 fF), fed from an ungated net of the tree within reach whose arrival,
# with that buffer, comes nearest the registers' mean arrival. In r26 each
# buffer was fed from the net above its nearest leaf buffer, whatever that
# net's level; the SRAMs were then clocked from 275 to 489 ps at SS against
# 380 to 461 ps for the registers, and core_clk's skew was 214 ps.
proc clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
set ::dbu $dbu
set ::reach [expr { 60 * $dbu }]
set register_arrival 0.0
set register_count 0
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if { [string match u_port* [get_full_name $pin]] } {
    continue
  }
  set register_arrival [expr { $register_arrival + [clock_arrival $pin] }]
  incr register_count
}
set target [expr { $register_arrival / $register_count }]
set ::target $target
utl::report [format "Clock tree: %d register clock pins on core_clk, mean arrival %.1f ps" $register_count $target]

# Taps: every net that a tree buffer drives and that no gate lies above
set ::taps {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  lappend ::taps [list $inst $net [clock_arrival [get_pins [$inst getName]/Y]]]
}

# The hook runs inside a procedure, so what choose_tap reads is global.
# Cost of a tap for a buffer of the given delay: its distance from the
# target arrival, and 0.2 ps per um for the wire to the buffer. A tap serves
# one SRAM, so that the added loads do not slow a net of the tree.
proc choose_tap { x y root delay } {
  set best ""
  set best_cost 0
  foreach tap $::taps {
    lassign $tap driver net arrival
    set net_name [$net getName]
    if { [info exists ::tap_user($net_name)] } {
      continue
    }
    set distance $::reach
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] px py
      set distance [expr { min($distance, abs($px - $x) + abs($py - $y)) }]
    }
    if { $distance >= $::reach } {
      continue
    }
    set cost [expr { abs($arrival + $delay - $::target) + 0.2 * $distance / $::dbu }]
    if { $best ne "" && $cost >= $best_cost } {
      continue
    }
    if { ![info exists ::ungated($net_name)] } {
      set ::ungated($net_name) [ungated_clock $net $root]
    }
    if { $::ungated($net_name) } {
      set best [list $net $arrival $distance]
      set best_cost $cost
    }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach entry $::sram_clocks {
  lassign $entry name root
  set sram [$block findInst $name]
  set sram_pin [$sram findITerm clk]
  lassign [pin_centre $sram_pin] x y
  set best [choose_tap $x $y $root 65.0]
  if { $best eq "" } {
    utl::error FLW 931 "no ungated tree net within reach of SRAM $name"
  }
  lassign $best tap_net tap_arrival

  # The buffer stands just outside the macro edge that holds the pin
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$count]
  set clock_net [odb::dbNet_create $block sram_clock_net_$count]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $clock_net
  $sram_pin connect $clock_net
  set ::tap_user([$tap_net getName]) $name
  set sram_tap($name) [list $buffer $tap_net $tap_arrival $x $y $root]
  set macro_box [$sram getBBox]
  set clearance [expr { round(1.2 * $dbu) }]
  if { abs($x - [$macro_box xMax]) < abs($x - [$macro_box xMin]) } {
    set buffer_x [expr { [$macro_box xMax] + $clearance }]
  } else {
    set buffer_x [expr { [$macro_box xMin] - $clearance - [$buffer_master getWidth] }]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  incr count
}

# Second choice: each SRAM's own buffer and wire delay, as now timed, picks
# its tap again
estimate_parasitics -placement
foreach entry $::sram_clocks {
  set name [lindex $entry 0]
  lassign $sram_tap($name) buffer tap_net tap_arrival x y root
  set delay [expr { [clock_arrival [get_pins $name/clk]] - $tap_arrival }]
  unset ::tap_user([$tap_net getName])
  set best [choose_tap $x $y $root $delay]
  lassign $best new_net new_arrival distance
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $new_net
  set ::tap_user([$new_net getName]) $name
  utl::report [format "Clock tree: %s on its own buffer from %s (%.1f ps, %.1f ps to the pin), %.1f um away" \
    $name [$new_net getName] $new_arrival $delay [expr { $distance / double($dbu) }]]
}
global_connect

estimate_parasitics -placement
foreach entry $::sram_clocks {
  set pin [get_pins [lindex $entry 0]/clk]
  utl::report [format "Clock tree: %s clocked at %.1f ps (registers %.1f ps)" [lindex $entry 0] \
    [clock_arrival $pin] $target]
}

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
