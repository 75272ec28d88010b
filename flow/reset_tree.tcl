# RESET TREE
# The synchronized resets (the engine's rst_core_n, the top's three) get the fan-out tree of
# fanout_tree.tcl with every load inside the tree: no reset load is critical, and the recovery
# checks then stay far from the worst endpoints.
source [file join [file dirname [info script]] fanout_tree.tcl]

proc build_reset_tree {root {tag ""}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [expr {$tag eq "" ? "reset_tree" : "reset_tree_$tag"}]

  # Buffers already on the net, from timing-driven placement, go first.
  set old {}
  foreach net [lrange [spare_buffer_tree $root] 1 end] { lappend old [[spare_driver $net] getName] }
  if {[llength $old] > 0} { remove_buffers {*}$old }

  lassign [fanout_tree_build $root $prefix {} [fanout_tree_macro_boxes]] loads inserted level moved
  puts "reset tree of [$root getName]: $loads loads, $inserted buffers in $level levels,\
    $moved moved off macros ([llength $old] buffers removed)"
}
