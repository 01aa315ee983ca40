# ============================================================================
# north_pins.tcl   North-edge pins moved clear of the M5 supply straps
# ============================================================================
# The north channel's rows reach the mesh through M5 straps. A MAC or port
# clock pin that pins.tcl put above its partition pin, on one of those
# straps, has no access point, so it moves to the nearest free track; its
# wire then jogs in the channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die_top [[$block getDieArea] yMax]

proc north_pin_box { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

# Strap spans on each layer that reach the north edge, widened by the
# layer's spacing and half a wire
array set spans {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box yMax] < $die_top - 2 * $dbu } {
        continue
      }
      set layer [$box getTechLayer]
      set keep [expr { [$layer getSpacing] + [$layer getWidth] / 2 }]
      lappend spans([$layer getName]) [list [expr { [$box xMin] - $keep }] [expr { [$box xMax] + $keep }]]
    }
  }
}

proc on_span { spans x } {
  foreach span $spans {
    if { $x > [lindex $span 0] && $x < [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

# Tracks that north pins already take
array set taken {}
foreach bterm [$block getBTerms] {
  set box [north_pin_box $bterm]
  if { $box ne "" && [$box yMax] >= $die_top } {
    set taken([[$box getTechLayer] getName],[expr { ([$box xMin] + [$box xMax]) / 2 }]) 1
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  set box [north_pin_box $bterm]
  if { $box eq "" || [$box yMax] < $die_top } {
    continue
  }
  set layer_name [[$box getTechLayer] getName]
  if { ![info exists spans($layer_name)] } {
    continue
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { ![on_span $spans($layer_name) $x] } {
    continue
  }
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  for { set shift 1 } { $shift < 40 } { incr shift } {
    set found ""
    foreach side {-1 1} {
      set candidate [expr { $x + $side * $shift * $step }]
      if { $found eq "" && ![on_span $spans($layer_name) $candidate] && ![info exists taken($layer_name,$candidate)] } {
        set found $candidate
      }
    }
    if { $found ne "" } {
      break
    }
  }
  if { $found eq "" } {
    error "north pin [$bterm getName]: no free $layer_name track within 40 of its own"
  }
  unset taken($layer_name,$x)
  set taken($layer_name,$found) 1
  place_pin -pin_name [$bterm getName] -layer $layer_name \
    -location [list [expr { double($found) / $dbu }] [expr { double($die_top) / $dbu }]] -force_to_die_boundary
  incr moved
}
utl::report "North pins: $moved moved clear of supply straps"
