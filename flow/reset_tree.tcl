# RESET TREE
# repair_design builds the reset's fan-out as chains of sg13g2_buf_1 up to eleven stages deep,
# and each stage's wire adds to the global-route estimate's pessimism. The tree is built here
# instead, from the loads up: groups of at most eight nearby loads, each group driven by a
# buffer at its centre, one cell size up at each level. repair_design then only splits the
# long wires at the top of the tree.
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

proc build_reset_tree {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [[$block findBTerm $port] getNet]

  # Buffers already on the net, from timing-driven placement, go first.
  set old {}
  foreach net [lrange [spare_buffer_tree $root] 1 end] { lappend old [[spare_driver $net] getName] }
  if {[llength $old] > 0} { remove_buffers {*}$old }

  set points {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list $iterm $x $y]
  }
  set loads [llength $points]

  set level 0
  set inserted 0
  while {[llength $points] > $::reset_tree_fanout} {
    set master [$db findMaster [lindex $::reset_tree_masters [expr {min($level, [llength $::reset_tree_masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [reset_tree_groups $points $::reset_tree_fanout] {
      set name "reset_tree_${level}_$index"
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
      [$buffer findITerm X] connect $net
      set x [expr {$sum_x / [llength $group] - [[$buffer getMaster] getWidth] / 2}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $input [expr {$sum_x / [llength $group]}] $y]
      incr index
      incr inserted
    }
    set points $next
    incr level
  }
  puts "reset tree of $port: $loads loads, $inserted buffers in $level levels ([llength $old] buffers removed)"
}
