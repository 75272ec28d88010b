# FAN-OUT TREES
# repair_design builds a wide net's fan-out as chains of sg13g2_buf_1 and sg13g2_buf_2, up to
# thirteen stages deep, and each stage's wire adds to the global-route estimate's pessimism.
# Every signal net with more than 32 loads (resets, scan enable, enables and selects) gets its
# tree built here instead, from the loads up: groups of at most eight nearby loads, each group
# driven by a buffer at its centre, one cell size up at each level. repair_design then only
# splits the long wires near the root. Clock nets are left to the clock tree stage.
set fanout_tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_tree_group 8
set fanout_tree_limit 32

proc fanout_tree_groups {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]

  # Halves are cut at a multiple of the group size, so groups stay full.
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

# Buffers that placement or synthesis put on a net. Port buffers and other fixed or untouchable
# buffers count as loads.
proc fanout_tree_removable {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
                && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}}]
}

proc fanout_tree_walk {root} {
  set buffers {}
  set loads 0
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![fanout_tree_removable $inst]} {
        incr loads
        continue
      }
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [list $buffers $loads]
}

proc fanout_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc build_fanout_tree {root prefix macros} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # remove_buffers can keep the buffer's output net in place of the root, so the root is found
  # again from its driver.
  set source ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { set source $iterm }
  }
  foreach bterm [$root getBTerms] {
    if {$source eq "" && [$bterm getIoType] eq "INPUT"} { set source $bterm }
  }
  lassign [fanout_tree_walk $root] old
  if {[llength $old] > 0} { remove_buffers {*}[lmap inst $old { $inst getName }] }
  set root [$source getNet]

  set points {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list $iterm $x $y]
  }

  # A group centre on a macro moves to the group's load nearest to it.
  set level 0
  set inserted 0
  set moved 0
  while {[llength $points] > $::fanout_tree_group} {
    set master [$db findMaster [lindex $::fanout_tree_masters [expr {min($level, [llength $::fanout_tree_masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [fanout_tree_groups $points $::fanout_tree_group] {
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
  return [list [llength $old] $inserted $level $moved]
}

proc build_fanout_trees {} {
  set block [ord::get_db_block]

  set clock_nets [dict create]
  foreach net [get_nets -quiet -of_objects [get_pins -hierarchical -filter "is_clock==1"]] {
    dict set clock_nets [string map {\\ {}} [get_full_name $net]] 1
  }
  set ties [list [lindex $::cells_tie_low 0] [lindex $::cells_tie_high 0]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Roots are the nets that no removable buffer drives.
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} { continue }
    if {[dict exists $clock_nets [$net getName]]} { continue }
    set driver [fanout_tree_driver $net]
    if {$driver ne "" && ([fanout_tree_removable $driver] || [[$driver getMaster] getName] in $ties)} { continue }
    lassign [fanout_tree_walk $net] old loads
    if {$loads > $::fanout_tree_limit} { lappend roots [list $net $loads] }
  }

  set removed 0
  set inserted 0
  set moved 0
  set deepest 0
  set index 0
  foreach root [lsort -integer -decreasing -index 1 $roots] {
    lassign $root net loads
    set name [$net getName]
    lassign [build_fanout_tree $net fanout_tree_$index $macros] net_removed net_inserted levels net_moved
    puts "fan-out tree of $name: $loads loads, $net_inserted buffers in $levels levels ($net_removed removed)"
    incr removed $net_removed
    incr inserted $net_inserted
    incr moved $net_moved
    set deepest [expr {max($deepest, $levels)}]
    incr index
  }
  puts "fan-out trees: $index nets, $inserted buffers in up to $deepest levels, $moved moved off macros,\
    $removed buffers removed"
}
