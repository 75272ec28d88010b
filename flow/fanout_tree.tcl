# FAN-OUT TREES
# The kit's Liberty allows a fanout of eight. repair_design mends a wider net by a chain of
# buffers along its Steiner tree, each stage sg13g2_buf_1 or sg13g2_buf_2 driving seven loads and
# the next stage, so the last loads sit up to seven buffers from the driver. Each stage's wire
# adds the global-route estimate's pessimism to every path through it.
#
# The placement stage builds these trees itself, from the loads up: groups of at most eight
# nearby loads, each group driven by a buffer at its centre, one cell size up at each level,
# until the driver's own fanout is at most eight. A tree for a data net keeps the loads of the
# least slack on the driver itself (those within 0.2 ns of the net's worst load, at most four),
# so the critical path crosses no tree buffer. The resets use the same tree with no such loads.
# repair_design then only splits long wires and resizes.
set fanout_tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_tree_limit 8
set fanout_tree_direct_window 0.2
set fanout_tree_direct_most 4

# Points are {iterm x y}. Splits across the longer side until each group has at most `limit`
# points; halves are cut at a multiple of the group size, so groups stay full.
proc fanout_tree_groups {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set count [llength $sorted]
  set groups [expr {($count + $limit - 1) / $limit}]
  set half [expr {(($groups + 1) / 2) * $limit}]
  return [concat [fanout_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [fanout_tree_groups [lrange $sorted $half end] $limit]]
}

proc fanout_tree_on_macro {boxes x y} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} { return 1 }
  }
  return 0
}

proc fanout_tree_macro_boxes {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $macros
}

# Builds the tree of `root` under every input load except those in `direct`, which stay on the
# root. A group centre on a macro moves to the group's load nearest to it. Returns
# {loads buffers levels moved}.
proc fanout_tree_build {root prefix direct macros} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set points {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $direct $iterm] >= 0} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list $iterm $x $y]
  }
  set loads [expr {[llength $points] + [llength $direct]}]
  set root_room [expr {$::fanout_tree_limit - [llength $direct]}]
  set level 0
  set inserted 0
  set moved 0
  while {[llength $points] > $root_room} {
    set master [$db findMaster [lindex $::fanout_tree_masters [expr {min($level, [llength $::fanout_tree_masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [fanout_tree_groups $points $::fanout_tree_limit] {
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {[fanout_tree_on_macro $macros $centre_x $centre_y]} {
        set nearest ""
        foreach point $group {
          lassign $point iterm x y
          set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set to_x $x
            set to_y $y
          }
        }
        set centre_x $to_x
        set centre_y $to_y
        incr moved
      }
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {$centre_x - [[$buffer getMaster] getWidth] / 2}] $centre_y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $input $centre_x $centre_y]
      incr index
      incr inserted
    }
    set points $next
    incr level
  }
  return [list $loads $inserted $level $moved]
}

proc fanout_tree_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The nets of a tree: the root, then the output net of every buffer below it.
proc fanout_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![fanout_tree_is_buffer $inst]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

proc fanout_tree_driven_by_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [fanout_tree_is_buffer [$iterm getInst]] }
  }
  return 0
}

# Every signal net whose loads, counted through the buffers already on it, exceed the limit gets
# a tree, except clock nets and the nets in `skip` (by name), whose trees are built elsewhere.
# Buffers already on such a net, from timing-driven placement, are removed first. Slack comes
# from a placement estimate.
proc build_wide_net_trees {skip} {
  set block [ord::get_db_block]
  set macros [fanout_tree_macro_boxes]
  set roots {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK ANALOG}} { continue }
    if {[lsearch -exact $skip [$net getName]] >= 0} { continue }
    if {[fanout_tree_driven_by_buffer $net]} { continue }
    set loads 0
    set buffers {}
    foreach tree_net [fanout_tree_nets $net] {
      foreach iterm [$tree_net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[fanout_tree_is_buffer [$iterm getInst]]} {
          lappend buffers [[$iterm getInst] getName]
        } else {
          incr loads
        }
      }
    }
    if {$loads <= $::fanout_tree_limit} { continue }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} { error "no timing net for [$net getName]" }
    set clock 0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      if {[sta::is_clock $pin]} { set clock 1; break }
    }
    if {$clock} { continue }
    lappend roots [list [$net getName] $buffers]
  }

  set removed 0
  foreach root $roots {
    lassign $root name buffers
    if {[llength $buffers] > 0} {
      remove_buffers {*}$buffers
      incr removed [llength $buffers]
    }
  }

  estimate_parasitics -placement
  set number 0
  set inserted 0
  set deepest 0
  set largest 0
  foreach root $roots {
    set net [$block findNet [lindex $root 0]]
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || ![string is double -strict $slack]} { set slack 1e9 }
      lappend pins [list $iterm $slack]
    }
    set pins [lsort -real -index 1 $pins]
    set worst [lindex $pins 0 1]
    set direct {}
    foreach entry [lrange $pins 0 [expr {$::fanout_tree_direct_most - 1}]] {
      lassign $entry iterm slack
      if {$slack <= $worst + $::fanout_tree_direct_window} { lappend direct $iterm }
    }
    lassign [fanout_tree_build $net "fanout_tree_$number" $direct $macros] loads buffers levels
    incr inserted $buffers
    set deepest [expr {max($deepest, $levels)}]
    set largest [expr {max($largest, $loads)}]
    incr number
  }
  puts "fan-out trees: $number nets over $::fanout_tree_limit loads (largest $largest), $inserted buffers\
    in at most $deepest levels, $removed buffers removed"
}
