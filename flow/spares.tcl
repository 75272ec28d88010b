source $::env(FLOW_DIR)/spare_plan.tcl

# SPARE CELLS
# Groups are placed after global placement and before repair, while the cells still stand
# unlegalized, so free sites are found from the instance boxes on the row grid. The number of
# groups and the clock port of each group are kept as block properties, which check_spares
# reads back at every later stage.

proc spare_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_is_spare {inst} {
  return [string match "${::spare_prefix}*" [$inst getName]]
}

# Row pieces that standard cells may use: each row less macros, hard blockages and the boxes
# given by the caller. Entries are {y_min y_max x_min x_max origin_x site_step orient}.
proc spare_free_rows {excluded} {
  set block [ord::get_db_block]
  set boxes $excluded
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pieces {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y_min [$row_box yMin]
    set y_max [$row_box yMax]
    set spans [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $boxes {
      lassign $box bx_min by_min bx_max by_max
      if {$by_min >= $y_max || $by_max <= $y_min} { continue }
      set cut {}
      foreach span $spans {
        lassign $span x_min x_max
        if {$bx_min >= $x_max || $bx_max <= $x_min} { lappend cut $span; continue }
        if {$bx_min > $x_min} { lappend cut [list $x_min $bx_min] }
        if {$bx_max < $x_max} { lappend cut [list $bx_max $x_max] }
      }
      set spans $cut
    }
    foreach span $spans {
      lappend pieces [list $y_min $y_max {*}$span [lindex [$row getOrigin] 0] [$row getSpacing] [$row getOrient]]
    }
  }
  return $pieces
}

# Centre of the cells of one RTL instance. Flat synthesis names a register after its output
# wire, which is often the parent's net, so a cell also counts if it drives a net of the
# instance.
proc spare_module_centre {prefix} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [spare_is_spare $inst]} { continue }
    set member [string match "${prefix}*" [$inst getName]]
    if {!$member} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net != "NULL" && [string match "${prefix}*" [$net getName]]} { set member 1; break }
      }
    }
    if {!$member} { continue }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { error "no cells of $prefix for its spare group" }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

# Occupied spans of each row piece, from the current instance boxes. Rows are keyed by their
# lower edge, and every piece has the height of one row.
proc spare_occupancy {pieces} {
  set base [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 0 }]]
  set height [expr {[lindex $pieces 0 1] - [lindex $pieces 0 0]}]
  set by_row [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $base) / $height}]
    set last [expr {([$box yMax] - 1 - $base) / $height}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend by_row [expr {$base + $row * $height}] [list [$box xMin] [$box xMax]]
    }
  }
  set occupied [dict create]
  set index 0
  foreach piece $pieces {
    lassign $piece y_min y_max x_min x_max
    set spans {}
    if {[dict exists $by_row $y_min]} {
      foreach span [dict get $by_row $y_min] {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} { lappend spans $span }
      }
    }
    dict set occupied $index [lsort -integer -index 0 $spans]
    incr index
  }
  return $occupied
}

# Nearest free slot of the given width to a point by Manhattan distance, as {distance
# piece_index x}, or {} if none. Rows farther than the window from the point are not searched.
proc spare_find_slot {pieces occupied width x y window} {
  set best {}
  set index -1
  foreach piece $pieces {
    incr index
    lassign $piece y_min y_max x_min x_max origin step
    set dy [expr {abs(($y_min + $y_max) / 2 - $y)}]
    if {$dy > $window} { continue }
    if {$best != {} && $dy >= [lindex $best 0]} { continue }
    set left $x_min
    foreach gap [concat [dict get $occupied $index] [list [list $x_max $x_max]]] {
      set right [expr {min($x_max, [lindex $gap 0])}]
      set slot_left [expr {$origin + (($left - $origin + $step - 1) / $step) * $step}]
      set slot_right [expr {$origin + (($right - $origin) / $step) * $step - $width}]
      if {$slot_right >= $slot_left} {
        set target [expr {$x - $width / 2}]
        set target [expr {$origin + round(double($target - $origin) / $step) * $step}]
        set slot [expr {max($slot_left, min($slot_right, $target))}]
        set cost [expr {abs($slot + $width / 2 - $x) + $dy}]
        if {$best == {} || $cost < [lindex $best 0]} { set best [list $cost $index $slot] }
      }
      set left [expr {max($left, [lindex $gap 1])}]
    }
  }
  return $best
}

# A net driven by a tie cell, or by nothing
proc spare_tied {net} {
  if {$net == "NULL"} { return 1 }
  if {[llength [$net getBTerms]] > 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[lsearch -exact $::cells_tie [[[$iterm getInst] getMaster] getName]] >= 0}]
    }
  }
  return 1
}

# A net with a load on a macro
proc spare_feeds_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# RESETS
# A spare flop takes the asynchronous reset of the ordinary registers of its clock domain.
# The source is found by query: an input port, or the last stage of a reset synchronizer,
# from which the search runs forward through the test_mode bypass to the first net whose
# buffer tree reaches RESET_B of registers outside the synchronizer.
proc spare_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [lsearch -exact $::cells_hold $name] >= 0}]
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc spare_buffer_tree {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![spare_is_buffer $inst]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

# Ordinary registers on a net: not spares, not stages of the source synchronizer
proc spare_reset_loads {net source} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] != "RESET_B" || [spare_is_spare $inst]} { continue }
    if {$source != "" && [string match "${source}.*" [$inst getName]]} { continue }
    lappend loads $inst
  }
  return $loads
}

proc spare_reset_root {clock_port} {
  set block [ord::get_db_block]
  set level [$block getName]
  if {![dict exists $::spare_reset_source($level) $clock_port]} {
    error "no reset source planned for $clock_port at $level"
  }
  set source [dict get $::spare_reset_source($level) $clock_port]
  set bterm [$block findBTerm $source]
  if {$bterm != "NULL"} { return [$bterm getNet] }

  # Last stage: the synchronizer register whose output reaches the D pin of no other stage.
  # Scan paths and hold buffers may join the stages otherwise.
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match "${source}.*" [$inst getName]] && [[$inst getMaster] isSequential]} { lappend stages $inst }
  }
  set last {}
  foreach inst $stages {
    set feeds 0
    foreach net [spare_buffer_tree [[$inst findITerm Q] getNet]] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] == "D" && [lsearch -exact $stages [$iterm getInst]] >= 0} { set feeds 1 }
      }
    }
    if {!$feeds} { lappend last $inst }
  }
  if {[llength $last] != 1} { error "reset synchronizer $source has [llength $last] last stages" }
  set last [lindex $last 0]

  set front [list [[$last findITerm Q] getNet]]
  set seen $front
  for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
    set best ""
    set best_count 0
    foreach net $front {
      set count 0
      foreach tree_net [spare_buffer_tree $net] { incr count [llength [spare_reset_loads $tree_net $source]] }
      if {$count > $best_count} { set best $net; set best_count $count }
    }
    if {$best != ""} { return $best }
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
        foreach output [$inst getITerms] {
          set out_net [$output getNet]
          if {[$output isOutputSignal] && $out_net != "NULL" && [lsearch -exact $seen $out_net] < 0} {
            lappend next $out_net
            lappend seen $out_net
          }
        }
      }
    }
    set front $next
  }
  error "no reset net found after synchronizer $source"
}

# The copy of the domain's reset nearest to a point. Copies that also reach an engine are
# passed over where others exist, because spare loads would lengthen the engine's reset path.
proc spare_reset_net {clock_port x y} {
  set root [spare_reset_root $clock_port]
  set source [dict get $::spare_reset_source([[ord::get_db_block] getName]) $clock_port]
  set best ""
  set best_distance 0
  set best_macro 1
  foreach net [spare_buffer_tree $root] {
    set macro [spare_feeds_macro $net]
    foreach inst [spare_reset_loads $net $source] {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best == "" || $macro < $best_macro || ($macro == $best_macro && $distance < $best_distance)} {
        set best $net
        set best_distance $distance
        set best_macro $macro
      }
    }
  }
  if {$best == ""} { error "no register on the reset of $clock_port ([$root getName])" }
  return $best
}

# Groups stand at the centres of the grid tiles that hold free rows, and at the centre of
# each listed RTL instance (pairs of instance prefix and clock port). A tile centre that falls
# on a macro or blockage takes the nearest free sites, which the reach check at the end covers.
proc insert_spares {clock_port excluded extra_groups} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set level [$block getName]
  set pitch [spare_dbu $::spare_pitch_um($level)]
  set tie_master [$db findMaster [lindex $::cells_tie_low 0]]
  set tie_pin [lindex $::cells_tie_low 1]
  set tie_limit 8
  set dbu [$block getDbUnitsPerMicron]

  # Planned points
  set pieces [spare_free_rows $excluded]
  if {[llength $pieces] == 0} { error "no free rows for spare cells" }
  set region_x [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 2 }]]
  set region_y [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 0 }]]
  set region_x_max [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 3 }]]
  set region_y_max [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 1 }]]
  set points {}
  for {set tile_y $region_y} {$tile_y < $region_y_max} {incr tile_y $pitch} {
    for {set tile_x $region_x} {$tile_x < $region_x_max} {incr tile_x $pitch} {
      set free 0
      foreach piece $pieces {
        lassign $piece y_min y_max x_min x_max
        set dx [expr {min($x_max, $tile_x + $pitch) - max($x_min, $tile_x)}]
        set dy [expr {min($y_max, $tile_y + $pitch) - max($y_min, $tile_y)}]
        if {$dx > 0 && $dy > 0} { set free [expr {$free + double($dx) * $dy}] }
      }
      if {$free == 0} { continue }
      lappend points [list [expr {$tile_x + $pitch / 2}] [expr {$tile_y + $pitch / 2}] $clock_port \
        [format "tile, %.0f%% free rows" [expr {100 * $free / (double($pitch) * $pitch)}]]]
    }
  }
  foreach {prefix port} $extra_groups {
    lassign [spare_module_centre $prefix] x y count
    lappend points [list $x $y $port "centre of $count cells of $prefix"]
  }

  # Placement and connection
  set occupied [spare_occupancy $pieces]
  set number 0
  set clocks {}
  set lines {}
  set spares {}
  foreach point $points {
    lassign $point x y port origin
    incr number
    set group [format "%sg%02d" $::spare_prefix $number]
    set clock_net [[$block findBTerm $port] getNet]
    set reset_net [spare_reset_net $port $x $y]
    lappend clocks $port

    set cells {}
    foreach {role master_name} $::spare_group {
      lappend cells [list ${group}_$role [$db findMaster $master_name]]
    }
    set loads 0
    foreach cell $cells {
      set master [lindex $cell 1]
      if {[lsearch -exact $::cells_antenna [$master getName]] >= 0} { continue }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" && [$mterm getName] != "RESET_B"} { incr loads }
      }
    }
    set tie_count [expr {($loads + $tie_limit - 1) / $tie_limit}]
    for {set tie 1} {$tie <= $tie_count} {incr tie} { lappend cells [list ${group}_tie$tie $tie_master] }

    # Widest cells first, so the flops take the slots nearest the point
    set cells [lsort -integer -decreasing -index 2 [lmap cell $cells { list {*}$cell [[lindex $cell 1] getWidth] }]]
    set insts {}
    foreach cell $cells {
      lassign $cell name master width
      set slot [spare_find_slot $pieces $occupied $width $x $y $pitch]
      if {$slot == {}} { error "no free site for $name near ([expr {$x / $dbu}], [expr {$y / $dbu}])" }
      lassign $slot cost index slot_x
      set piece [lindex $pieces $index]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [lindex $piece 6]
      $inst setLocation $slot_x [lindex $piece 0]
      $inst setPlacementStatus PLACED
      dict set occupied $index [lsort -integer -index 0 [concat [dict get $occupied $index] \
        [list [list $slot_x [expr {$slot_x + $width}]]]]]
      lappend insts $inst
    }

    # Inputs tied low, at most eight loads on each tie cell
    # Loads are dealt out over the ties in turn, so that no cell has two inputs on one net.
    # Where the router strung three inputs of one cell together over the cell, extraction
    # split the net at the middle pin and left part of it without a path to the driver.
    set ties [lsearch -all -inline -glob [lmap inst $insts { $inst getName }] ${group}_tie*]
    set tie_nets {}
    foreach tie_name [lsort -dictionary $ties] {
      set net [odb::dbNet_create $block ${tie_name}_lo]
      [[$block findInst $tie_name] findITerm $tie_pin] connect $net
      lappend tie_nets $net
    }
    set load 0
    foreach inst $insts {
      set master_name [[$inst getMaster] getName]
      if {$master_name == [lindex $::cells_tie_low 0] || [lsearch -exact $::cells_antenna $master_name] >= 0} { continue }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND"} { continue }
        switch -- [$mterm getName] {
          CLK { $iterm connect $clock_net }
          RESET_B { $iterm connect $reset_net }
          default {
            $iterm connect [lindex $tie_nets [expr {$load % $tie_count}]]
            incr load
          }
        }
      }
    }
    lappend spares {*}$insts
    set box_x [expr {[tcl::mathfunc::min {*}[lmap inst $insts { lindex [$inst getLocation] 0 }]] / double($dbu)}]
    set box_y [expr {[tcl::mathfunc::min {*}[lmap inst $insts { lindex [$inst getLocation] 1 }]] / double($dbu)}]
    set box_x_max [expr {[tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] xMax }]] / double($dbu)}]
    set box_y_max [expr {[tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] yMax }]] / double($dbu)}]
    lappend lines [format "%-16s %9.2f %9.2f  %3d cells  %d ties  %-8s %-28s cells in (%.1f %.1f)-(%.1f %.1f)  %s" \
      $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $insts] $tie_count $port \
      [$reset_net getName] $box_x $box_y $box_x_max $box_y_max $origin]
  }

  # Supplies are joined before dont_touch, because global_connect skips untouchable instances.
  # Flops stay free: the clock tree builder cannot reconnect the clock pin of a dont_touch
  # instance (ODB-0370).
  global_connect
  foreach inst $spares {
    if {[[$inst getMaster] isSequential]} { continue }
    $inst setDoNotTouch 1
    if {[[$inst getMaster] getName] == [lindex $::cells_tie_low 0]} {
      [[$inst findITerm $tie_pin] getNet] setDoNotTouch 1
    }
  }
  odb::dbIntProperty_create $block spare_groups $number
  odb::dbStringProperty_create $block spare_clocks $clocks

  set report [open $::level_dir/reports/spare_groups.txt w]
  puts $report [format "%-16s %9s %9s  %s" group x_um y_um "cells, ties, clock port, reset net, extent, origin"]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
  puts "spare groups placed: $number, [llength $spares] cells"
  set ::spare_rows $pieces
}

# Every standard cell on the rows that took groups must lie within the reach of a group's
# centre. Run it on legal placement: before legalization repair buffers still stand in the
# channels and on the engines.
proc check_spare_reach {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach piece $::spare_rows {
    dict lappend rows [lindex $piece 0] [lrange $piece 2 3]
  }
  set reach [spare_dbu $::spare_reach_um([$block getName])]
  set centres [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^${::spare_prefix}(g\\d+)_" [$inst getName] -> group]} { continue }
    set box [$inst getBBox]
    dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points {}
  dict for {group members} $centres {
    set n [llength $members]
    lappend points [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members { lindex $m 0 }]]] / $n)}] \
      [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]]] / $n)}]]
  }
  set worst 0
  set worst_inst ""
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [spare_is_spare $inst]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_rows 0
    if {[dict exists $rows [$box yMin]]} {
      foreach span [dict get $rows [$box yMin]] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set on_rows 1; break }
      }
    }
    if {!$on_rows} { continue }
    set nearest -1
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    incr count
    if {$nearest > $worst} { set worst $nearest; set worst_inst [$inst getName] }
  }
  if {$count == 0} { error "no cells on the spare rows to check the reach of" }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spare reach: %d cells, farthest %.1f um from a group centre (%s), limit %.0f um" \
    $count [expr {$worst / double($dbu)}] $worst_inst [expr {$reach / double($dbu)}]]
  if {$worst > $reach} { error "cells lie beyond the spare reach" }
}

# SURVIVAL CHECK
# A clock pin is traced up through buffers, inverters and clock gates to its port.
proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net != "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break }
    }
    if {$driver == ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input == "NULL"} {
      set inputs {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} { lappend inputs $candidate }
      }
      if {[llength $inputs] != 1} { return "" }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return ""
}

proc check_spares {} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block spare_groups]
  if {$property == "NULL"} { error "the block holds no spare group count" }
  set groups [$property getValue]
  set clocks [[odb::dbStringProperty_find $block spare_clocks] getValue]
  set tie_master [lindex $::cells_tie_low 0]
  set faults {}
  set found [dict create]
  set reset_trees [dict create]
  set cell_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![spare_is_spare $inst]} { continue }
    incr cell_count
    if {![regexp "^${::spare_prefix}g(\\d+)_(.+)\$" $name -> number role]} {
      lappend faults "$name does not follow the spare naming"
      continue
    }
    scan $number %d number
    if {$number < 1 || $number > $groups} { lappend faults "$name lies outside the $groups planned groups" }
    if {![dict exists $::spare_group $role] && ![regexp {^tie\d+$} $role]} { lappend faults "$name has no role in the plan" }
    dict set found $number $role $inst
  }

  for {set number 1} {$number <= $groups} {incr number} {
    set group [format "%sg%02d" $::spare_prefix $number]
    set members [expr {[dict exists $found $number] ? [dict get $found $number] : {}}]
    set port [lindex $clocks [expr {$number - 1}]]
    foreach {role master_name} $::spare_group {
      if {![dict exists $members $role]} { lappend faults "${group}_$role is missing"; continue }
      set inst [dict get $members $role]
      set master [$inst getMaster]
      if {[$master getName] != $master_name} { lappend faults "[$inst getName] is [$master getName], not $master_name" }
      if {![$inst isPlaced]} { lappend faults "[$inst getName] is not placed" }
      set sequential [$master isSequential]
      set diode [expr {[lsearch -exact $::cells_antenna [$master getName]] >= 0}]
      if {$sequential && [$inst isDoNotTouch]} { lappend faults "[$inst getName] is dont_touch" }
      if {!$sequential && ![$inst isDoNotTouch]} { lappend faults "[$inst getName] is not dont_touch" }
      set tie_nets {}
      foreach iterm [$inst getITerms] {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND"} { continue }
        if {[$iterm isOutputSignal] || $diode} {
          if {$net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend faults "$pin is connected to [$net getName]"
          }
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK {
            set reached [spare_clock_port $iterm]
            if {$reached != $port} { lappend faults "$pin reaches port '$reached', not $port" }
          }
          RESET_B {
            if {![dict exists $reset_trees $port]} {
              dict set reset_trees $port [spare_buffer_tree [spare_reset_root $port]]
            }
            if {[spare_tied $net]} {
              lappend faults "$pin is on no reset net"
            } elseif {[lsearch -exact [dict get $reset_trees $port] $net] < 0} {
              lappend faults "$pin is on [$net getName], not on the reset of $port through buffers"
            }
          }
          default {
            set driver ""
            if {$net != "NULL"} {
              foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
              }
            }
            if {$driver == "" || ![string match ${group}_tie* [$driver getName]]} {
              lappend faults "$pin is not held by a tie cell of its group"
            } elseif {[lsearch -exact $tie_nets $net] >= 0} {
              lappend faults "$pin shares [$net getName] with another input of its cell"
            }
            lappend tie_nets $net
          }
        }
      }
    }

    set tie_roles [lsearch -all -inline -glob [dict keys $members] tie*]
    if {[llength $tie_roles] == 0} { lappend faults "$group has no tie cell" }
    foreach role $tie_roles {
      set inst [dict get $members $role]
      if {[[$inst getMaster] getName] != $tie_master} { lappend faults "[$inst getName] is no $tie_master" }
      if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] is not dont_touch" }
      set net [[$inst findITerm [lindex $::cells_tie_low 1]] getNet]
      if {$net == "NULL"} { lappend faults "[$inst getName] drives nothing"; continue }
      if {![$net isDoNotTouch]} { lappend faults "[$net getName] is not dont_touch" }
      if {[llength [$net getITerms]] - 1 > 8} { lappend faults "[$net getName] has [expr {[llength [$net getITerms]] - 1}] loads" }
    }
  }

  if {[llength $faults] > 0} {
    set faults [concat [lsearch -all -inline -not -glob $faults "* shares *"] [lsearch -all -inline -glob $faults "* shares *"]]
    puts [join [lrange $faults 0 199] "\n"]
    error "spare cells damaged: [llength $faults] faults"
  }
  puts "spare check: $groups groups complete, $cell_count cells"
}
