# The channels' placement blockages and the engines leave no legal site within reach of the
# legalizer. A buffer or delay cell that repair puts midway along a wire across them is moved
# to the spine end of that wire, next to the register that it serves.
proc clear_channels {} {
  set block [ord::get_db_block]
  set reach [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set boxes {}
  foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    foreach box $boxes {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { continue }
      if {[$box xMax] < $centre} {
        set new_x [expr {[$box xMax] + $reach}]
      } else {
        set new_x [expr {[$box xMin] - $reach - [$inst_box getDX]}]
      }
      $inst setLocation $new_x [$inst_box yMin]
      incr moved
      break
    }
  }
  puts "cells moved out of the channels and off the engines: $moved"
}

# The largest slew at a register clock pin over the loaded corners (the slow one gives it),
# with its pin. Sign-off allows 150 ps at the typical corner, which is about 200 ps at the
# slow corner.
proc clock_pin_slew {} {
  set worst 0.0
  set worst_pin none
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
  return [format "worst clock-pin slew %.3f ns at %s" $worst $worst_pin]
}

# Nets across a channel run between a port buffer in the strip and the spine, with no site
# between. Wire-length repair would only pile buffers at the channel mouth, stage after stage,
# so those nets are held for it and repaired for slew, capacitance and fanout alone.
proc hold_channel_nets {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] != "FIRM" || [[$inst getMaster] getName] != "sg13g2_buf_4"} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} { continue }
      if {[llength [$net getBTerms]] > 0} { continue }
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc repair_design_by_channel {args} {
  set held [hold_channel_nets]
  repair_design {*}$args -max_wire_length $::max_wire_length
  foreach net $held { $net setDoNotTouch 0 }
  repair_design {*}$args
  return [llength $held]
}

# CLOCK NETLIST
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_clock_fanout {} {
  set wide {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} { continue }
    incr count
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 8} { lappend wide "[$net getName] ($loads)" }
  }
  if {$count == 0} { error "no clock nets to check the fanout of" }
  if {[llength $wide] > 0} { error "clock nets over a fanout of 8: [join [lrange $wide 0 9] {, }]" }
  puts "clock fanout check: $count clock nets, none over 8 loads"
}
