source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_procs.tcl
source $::env(FLOW_DIR)/branch_align.tcl

read_views [list $::env(ENGINE_LEF)]
read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
read_db $level_dir/08_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# EXTRACTION
# Extraction rewrites the wires of the database it runs in and drops the router's patches
# (r20's routed top written as DEF had 21,110 patch rectangles before and 724 after). Each
# routed state is therefore written out and extracted in a session of its own, and this one
# only reads the SPEF files back.
set extracted [list $level_dir/clock_routed.odb $level_dir/clock_slow.spef $level_dir/clock_fast.spef]
proc extract_routed {} {
  file delete {*}$::extracted
  write_db $::level_dir/clock_routed.odb
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/top_clock_extract.tcl >@ stdout 2>@ stderr
  foreach file $::extracted {
    if {![file exists $file] || [file size $file] == 0} { error "extraction wrote no $file" }
  }
  read_spef -corner slow $::level_dir/clock_slow.spef
  read_spef -corner fast $::level_dir/clock_fast.spef
}

proc worst_slack {scene delay} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == 1e9} { error "no $delay path at the $scene scene" }
  return $worst
}

proc timing_line {label} {
  set values {}
  foreach {scene delay} {slow max fast max slow min fast min} {
    lappend values [worst_slack $scene $delay]
  }
  return [format "%-22s setup slow %7.3f fast %7.3f  hold slow %7.3f fast %7.3f ns" $label {*}$values]
}

# ECO ROUTE
# Only the listed cells move: every other instance is locked around the legalizer and gets its
# own status back. The listed nets lose their wires, and the incremental global route, opened
# before the edits, routes them again ahead of the detailed router.
proc marker_count {report} {
  if {![file exists $report]} { error "the router wrote no marker report $report" }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

proc route_changes {label cells nets} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $cells { dict set moving $inst [$inst getLocation] }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst]} { continue }
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $statuses { $inst setPlacementStatus $status }
  set largest 0
  dict for {inst location} $moving {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set largest [expr {max($largest, abs($new_x - $x) + abs($new_y - $y))}]
  }
  set removed 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  global_connect
  global_route -end_incremental
  set report $::level_dir/reports/clock_drc_$label.rpt
  detailed_route -output_drc $report -verbose 1
  set markers [marker_count $report]
  puts [format "%s: %d cells placed, largest move %.1f um, %d nets rerouted, %d DRC markers" $label \
    [dict size $moving] [expr {$largest / double([$block getDbUnitsPerMicron])}] [llength [lsort -unique $nets]] $markers]
  if {$markers > 0} { error "the $label route left $markers DRC markers" }
  return $markers
}

# BRANCH ALIGNMENT
# The tree stage aligned the branches on placement parasitics, and routing moves the gated
# ones earlier. Each round makes every edit that one extraction asks for, routes them and
# extracts again. Five rounds are allowed, and one buffer moves a branch by about 0.1 ns.
set summary {}
extract_routed
set registers [align_registers]
set insertion [insertion_delay $::env(ENGINE_LIB_SLOW) max]
set edge [align_edge $insertion]
set branches [align_branches $registers]
set report_lines [align_report "before alignment" $branches $edge]
set spread_before [lindex [align_spread $branches] 0]
lappend summary [timing_line "routed"]

set round_lines {}
set removed 0
set inserted 0
set rounds 0
set pending 0
for {set round 1} {$round <= 5} {incr round} {
  global_route -start_incremental
  lassign [align_round $branches $edge 100] round_removed round_inserted nets buffers
  if {$round_removed + $round_inserted == 0} {
    global_route -end_incremental
    break
  }
  incr rounds
  incr removed $round_removed
  incr inserted $round_inserted
  route_changes align_$round $buffers $nets
  extract_routed
  set edge [align_edge $insertion]
  set branches [align_branches $registers]
  lappend report_lines {*}[align_report "round $round" $branches $edge]
  lappend round_lines [format "round %d: %d delay buffers removed, %d buffers inserted, spread %.3f ns" \
    $round $round_removed $round_inserted [lindex [align_spread $branches] 0]]
  puts [lindex $round_lines end]
  set pending [expr {$round == 5}]
}
set spread_after [lindex [align_spread $branches] 0]
lappend summary [timing_line "branches aligned"]

# HOLD REPAIR
# Port budgets count from the registers' mean clock arrival, which the alignment moved, so the
# constraints are read again. The arrivals then include the extracted wires, as in the
# sign-off scripts. The final stage reads its constraints before any parasitics, and its hold
# figure differs from this stage's. The parasitics are read once more after the constraints.
# Hold is repaired at the fast corner with the global-route stage's margin, and the port and
# channel nets are held as in that stage. Released, the repair stopped on a port net
# (RSZ-3009 at s_axis_tdata[6]) and on a delay cell in a channel (DPL-0036), because each new
# cell is legalized at once inside the incremental route.
read_sdc $::env(SDC)
read_spef -corner slow $level_dir/clock_slow.spef
read_spef -corner fast $level_dir/clock_fast.spef
lappend summary [timing_line "constraints read again"]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set held [hold_channel_nets]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
foreach net $held { $net setDoNotTouch 0 }
set hold_cells {}
set hold_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} { continue }
  lappend hold_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend hold_nets $net }
  }
}
if {[llength $hold_cells] > 0} {
  route_changes hold $hold_cells $hold_nets
  extract_routed
} else {
  global_route -end_incremental
}
lappend summary [timing_line "hold repaired"]
set branches [align_branches $registers]
set spread_final [lindex [align_spread $branches] 0]

# CHECKS
set slow_setup [worst_slack slow max]
set fast_hold [worst_slack fast min]
set antenna_nets [check_antennas -report_file $level_dir/reports/clock_antennas.rpt]
check_placement -verbose
check_clock_fanout

# RECORD
set file [open $level_dir/reports/clock.txt w]
puts $file [format "spread_before %.3f" $spread_before]
puts $file [format "spread_aligned %.3f" $spread_after]
puts $file [format "spread_after %.3f" $spread_final]
puts $file "align_rounds $rounds"
puts $file "align_rounds_exhausted $pending"
puts $file "delay_buffers_removed $removed"
puts $file "buffers_inserted $inserted"
puts $file "hold_cells [llength $hold_cells]"
puts $file "router_drc_markers 0"
puts $file "antenna_nets $antenna_nets"
puts $file [join $round_lines "\n"]
puts $file [join $summary "\n"]
puts $file [join $report_lines "\n"]
close $file
puts [join $summary "\n"]
puts [exec head -10 $level_dir/reports/clock.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $level_dir/reports/clock_hold.rpt
if {$fast_hold < 0} { error [format "hold at the fast corner is %.3f ns after repair" $fast_hold] }
if {$slow_setup < 0} { error [format "setup at the slow corner is %.3f ns" $slow_setup] }

file delete {*}$extracted
source $::env(FLOW_DIR)/spares.tcl; check_spares
finish_stage clock $level_dir/08_clock.odb yvec_engine
