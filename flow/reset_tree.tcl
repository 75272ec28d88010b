# RESET TREE
# repair_design builds a reset's fan-out as chains of sg13g2_buf_1 and sg13g2_buf_2, eleven to
# thirteen stages deep, and each stage's wire adds to the global-route estimate's pessimism.
# The tree is built here instead, from the loads up: groups of at most eight nearby loads, each
# group driven by a buffer at its centre, one cell size up at each level. repair_design then
# only splits the long wires at the top of the tree.
set reset_tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_fanout 8

proc reset_tree_groups {points limit} {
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
  return [concat [reset_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [reset_tree_groups [lrange $sorted $half end] $limit]]
}

proc reset_tree_on_macro {boxes x y} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} { return 1 }
  }
  return 0
}

proc build_reset_tree {root {tag ""}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [expr {$tag eq "" ? "reset_tree" : "reset_tree_$tag"}]

  # Buffers already on the net, from timing-driven placement, go first.
  set old {}
  foreach net [lrange [spare_buffer_tree $root] 1 end] { lappend old [[spare_driver $net] getName] }
  if {[llength $old] > 0} { remove_buffers {*}$old }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set points {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list $iterm $x $y]
  }
  set loads [llength $points]

  # A group centre on a macro moves to the group's load nearest to it.
  set level 0
  set inserted 0
  set moved 0
  while {[llength $points] > $::reset_tree_fanout} {
    set master [$db findMaster [lindex $::reset_tree_masters [expr {min($level, [llength $::reset_tree_masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [reset_tree_groups $points $::reset_tree_fanout] {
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
      if {[reset_tree_on_macro $macros $centre_x $centre_y]} {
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
  puts "reset tree of [$root getName]: $loads loads, $inserted buffers in $level levels,\
    $moved moved off macros ([llength $old] buffers removed)"
}
