read_db $::env(ODB)
set block [ord::get_db_block]
set diode_master sg13g2_antennanp

# GEOMETRY
proc place_box {transform x1 y1 x2 y2} {
  lassign [$transform getOffset] dx dy
  switch [$transform getOrient] {
    R0 { set corners [list $x1 $y1 $x2 $y2] }
    MX { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
    MY { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
    R180 { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
    default { error "orientation [$transform getOrient] is not handled" }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
    [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

# Each piece of metal is a node: a wire segment, a via (its lower and upper metal), a pin shape.
# A node holds {top_level shapes}, and each shape is {level x1 y1 x2 y2}.
proc iterm_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { continue }
      lappend shapes [list [$layer getRoutingLevel] {*}[place_box $transform [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $shapes
}

proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { continue }
    lappend shapes [list [$layer getRoutingLevel] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  if {[llength $shapes] != 2} { error "via [$via getName] has [llength $shapes] metal shapes" }
  return $shapes
}

proc wire_nodes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "no routed wire" }
  set nodes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {$via eq "NULL"} { error "a via with no definition" }
        set point [$path_shape cget -point]
        set shapes [via_shapes $via [$point getX] [$point getY]]
      } else {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { error "a wire segment on no routing layer" }
        set shapes [list [list [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      set top 0
      foreach item $shapes { set top [expr {max($top, [lindex $item 0])}] }
      lappend nodes [list $top $shapes]
    }
  }
  return $nodes
}

# CONNECTIVITY
# Nodes whose shapes on one level overlap or abut are joined, using only nodes up to limit.
proc find_root {index} {
  upvar parent parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

proc joined_pieces {nodes limit} {
  array set parent {}
  set by_level [dict create]
  set index 0
  foreach node $nodes {
    set parent($index) $index
    if {[lindex $node 0] <= $limit} {
      foreach shape [lindex $node 1] {
        if {[lindex $shape 0] > $limit} { continue }
        dict lappend by_level [lindex $shape 0] [list $index {*}[lrange $shape 1 end]]
      }
    }
    incr index
  }
  dict for {level shapes} $by_level {
    set shapes [lsort -integer -index 1 $shapes]
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $shapes $i] a ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] b bx1 by1 bx2 by2
        if {$bx1 > $ax2} { break }
        if {$by1 > $ay2 || $by2 < $ay1} { continue }
        set root_a [find_root $a]
        set root_b [find_root $b]
        if {$root_a != $root_b} { set parent($root_a) $root_b }
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $index} {incr i} { lappend roots [find_root $i] }
  return $roots
}

# PIN NETS
set tech_top 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  set tech_top [expr {max($tech_top, [$layer getRoutingLevel])}]
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set level_names [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0} { dict set level_names [$layer getRoutingLevel] [$layer getName] }
}

# LEF STATEMENTS
# Diffusion per pin as {area layer}, with an empty layer where the line has no LAYER.
set lef_pins {}
set lef_diff [dict create]
if {[info exists ::env(LEF)]} {
  set file [open $::env(LEF)]
  set lef_pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set lef_pin $name
      lappend lef_pins $name
    } elseif {$lef_pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $lef_pin} {
      set lef_pin ""
    } elseif {$lef_pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s} $line]} {
      if {![regexp {^\s*ANTENNADIFFAREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;\s*$} $line -> area layer]} {
        error "cannot read '[string trim $line]' in PIN $lef_pin of $::env(LEF)"
      }
      dict lappend lef_diff $lef_pin [list $area $layer]
    }
  }
  close $file
  if {[llength $lef_pins] == 0} { error "$::env(LEF) has no PIN" }
}
set level_numbers [dict create]
dict for {level name} $level_names { dict set level_numbers $name $level }

# Reason a pin joined above its own layer is not covered by the LEF, or empty when it is.
proc lef_shortfall {pin join_level} {
  global lef_pins lef_diff level_numbers
  if {$pin ni $lef_pins} { return "not in the LEF" }
  if {![dict exists $lef_diff $pin]} { return "no ANTENNADIFFAREA in the LEF" }
  foreach statement [dict get $lef_diff $pin] {
    lassign $statement area layer
    if {$layer eq ""} { return "ANTENNADIFFAREA $area without LAYER" }
    if {![dict exists $level_numbers $layer]} { return "ANTENNADIFFAREA on $layer, not a routing layer" }
    if {[dict get $level_numbers $layer] < $join_level} { return "ANTENNADIFFAREA on $layer, below the join" }
  }
  return ""
}

set report_only [expr {[info exists ::env(REPORT_ONLY)] && $::env(REPORT_ONLY) eq "1"}]
set inputs 0
set joined 0
set above {}
set stated {}
set unstated {}
set never {}
set bare {}
set undecoded {}
set joins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} { continue }
  incr inputs
  set pin [$bterm getName]

  set pin_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_shapes [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $pin_shapes] == 0} {
    lappend undecoded "$pin (no pin shape)"
    lappend joins "$pin none none"
    puts "UNDECODED $pin: no pin shape"
    continue
  }
  set pin_level [lindex [lsort -integer -index 0 $pin_shapes] 0 0]
  set pin_layer [dict get $level_names $pin_level]

  set diodes {}
  set nodes [list [list 0 $pin_shapes]]
  foreach iterm [$net getITerms] {
    set shapes [iterm_shapes $iterm]
    if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
      lappend diodes [list [llength $nodes] [$iterm getInst]]
    }
    lappend nodes [list 0 $shapes]
  }
  if {[llength $diodes] == 0} {
    lappend bare $pin
    lappend joins "$pin $pin_layer none"
    puts "NO-DIODE $pin"
    continue
  }
  if {[catch {lappend nodes {*}[wire_nodes $net]} message]} {
    lappend undecoded "$pin ($message)"
    lappend joins "$pin $pin_layer none"
    puts "UNDECODED $pin: $message"
    continue
  }

  # Lowest level at which any diode on the net joins the pin
  set join_level 0
  set join_diode ""
  for {set limit $pin_level} {$limit <= $tech_top && $join_level == 0} {incr limit} {
    set roots [joined_pieces $nodes $limit]
    foreach diode $diodes {
      lassign $diode index inst
      if {[lindex $roots $index] == [lindex $roots 0]} {
        set join_level $limit
        set join_diode $inst
        break
      }
    }
  }
  if {$join_level == $pin_level} {
    incr joined
    lappend joins "$pin $pin_layer $pin_layer"
    continue
  }

  # Distance from the pin to the nearest diode, for the listing
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 0
  foreach diode $diodes {
    set inst [lindex $diode 1]
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $inst
      set distance $d
    }
  }
  if {$join_level == 0} {
    set join_name never
    set join_diode $nearest
    lappend never $pin
    lappend joins "$pin $pin_layer none"
  } else {
    set join_name [dict get $level_names $join_level]
    lappend above $pin
    lappend joins "$pin $pin_layer $join_name"
  }
  puts [format "ABOVE %s pin %s diode %s joined %s, nearest diode %.2f um from the pin" $pin \
    $pin_layer [$join_diode getName] $join_name [expr {double($distance) / $dbu}]]

  # LEF coverage
  if {$join_level == 0 || ![info exists ::env(LEF)]} { continue }
  set shortfall [lef_shortfall $pin $join_level]
  if {$shortfall eq ""} {
    lappend stated $pin
  } else {
    lappend unstated $pin
    puts "UNSTATED $pin: $shortfall"
  }
}

# JOIN LIST
if {[info exists ::env(JOINS)]} {
  set file [open $::env(JOINS) w]
  foreach line $joins { puts $file $line }
  close $file
}

# SUMMARY
# Without a LEF, pins joined above fail unless the run only reports them.
if {[info exists ::env(LEF)]} {
  set failures [concat $unstated $never $bare $undecoded]
} elseif {$report_only} {
  set failures [concat $never $bare $undecoded]
} else {
  set failures [concat $above $never $bare $undecoded]
}
set name [$block getName]
puts "pin diode layers $name: $inputs input pins, $joined joined at the pin layer,\
 [llength $above] joined above it, [llength $stated] stated in the LEF, [llength $never] never joined,\
 [llength $bare] without a diode, [llength $undecoded] not decoded, [llength $failures] failures"
if {$inputs == 0 || [llength $failures] > 0} {
  puts "pin diode layers $name: FAIL"
  exit 1
}
puts "pin diode layers $name: PASS"
