source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_procs.tcl
source $::env(FLOW_DIR)/spares.tcl

read_views [list $::env(ENGINE_LEF)]
read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
read_db $level_dir/04_place.odb
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]

# PORT BUFFERS
# The channel port buffers stay FIRM in their strip, but repair must be free to buffer the
# wire that feeds an output buffer: a dont_touch load stops repair_design (RSZ-3006). Input
# buffers stay dont_touch, since a larger cell would overlap its neighbours in the strip.
# Spare cells keep theirs.
set released 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || [spare_is_spare $inst]} { continue }
  set input_net [[$inst findITerm A] getNet]
  if {$input_net != "NULL" && [llength [$input_net getBTerms]] > 0} { continue }
  $inst setDoNotTouch 0
  incr released
}
puts "output port buffers released from dont_touch: $released"

# FLOPS BY CLOCK
# The engines' chains reach scan_in and scan_out [23:0] through the RTL. The top's own flops
# form chains of one clock each on bits 24 to 28. Spare flops keep their scan inputs tied and
# stay out of the chains.
set chain_ports {clk_core {24 25 26} clk_ring {27} clk_ft {28}}
set chain_limit 600

set clock_of [dict create]
set spare_flops 0
dict for {clock bits} $chain_ports {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} { continue }
    if {[spare_is_spare $inst]} {
      incr spare_flops
      continue
    }
    if {[dict exists $clock_of $inst]} {
      error "[$inst getName] is clocked by both [dict get $clock_of $inst] and $clock"
    }
    dict set clock_of $inst $clock
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL" || [spare_is_spare $inst]} { continue }
  incr scan_flops
  if {![dict exists $clock_of $inst]} { error "scan flop [$inst getName] has no clock of its own" }
}
dict for {inst clock} $clock_of {
  if {[$inst findITerm SCD] == "NULL"} { error "[$inst getName] ([[$inst getMaster] getName]) is no scan flop" }
}
puts "scan flops: $scan_flops"
puts "spare flops left out of the chains: $spare_flops"

# SYNCHRONIZERS
# Each first stage is followed in its chain by the flop that its output feeds, the second
# stage. No chain can then end on a first stage, and the scan load on that stage is the
# wire that it already drives. The pair takes its place in the chain by the second stage,
# whose output (a reset tree root, in one case) then has the shortest hop.
set follower [dict create]
set second_stages [dict create]
dict for {inst clock} $clock_of {
  if {![regexp {(^|\.)stage1(\[[0-9]+\])?_reg$} [$inst getName]]} { continue }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "D" && [dict exists $clock_of [$iterm getInst]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} { error "synchronizer stage [$inst getName] feeds [llength $loads] flops" }
  set next [lindex $loads 0]
  if {[dict get $clock_of $next] != $clock} { error "[$inst getName] and [$next getName] differ in clock" }
  dict set follower $inst $next
  dict set second_stages $next 1
}
puts "synchronizer pairs kept together: [dict size $follower]"

# ORDER BY LOCATION
# A chain starts and ends at the scan pins on the south edge. It runs north through the west
# half of its flops and comes back south through the east half. Each half is taken in bands
# of four rows, left to right and right to left in turn.
set band_height [expr {round(4 * $tech_site_height * $tech_dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {entries northward} {
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 2] / $::band_height}] $entry
  }
  set band_order [lsort -integer [dict keys $bands]]
  if {!$northward} { set band_order [lreverse $band_order] }
  set ordered {}
  set eastward 1
  foreach band $band_order {
    set members [lsort -integer -index 1 [dict get $bands $band]]
    if {!$eastward} { set members [lreverse $members] }
    lappend ordered {*}$members
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

proc u_order {insts} {
  set entries {}
  foreach inst $insts {
    set anchor $inst
    if {[dict exists $::follower $inst]} { set anchor [dict get $::follower $inst] }
    lappend entries [list $inst {*}[centre $anchor]]
  }
  set entries [lsort -integer -index 1 $entries]
  set half [expr {([llength $entries] + 1) / 2}]
  set path [concat [snake [lrange $entries 0 [expr {$half - 1}]] 1] [snake [lrange $entries $half end] 0]]
  return [lmap entry $path {lindex $entry 0}]
}

# Chains of one clock split its flops into columns of equal count, west to east.
set chains {}
dict for {clock bits} $chain_ports {
  set leaders {}
  dict for {inst inst_clock} $clock_of {
    if {$inst_clock == $clock && ![dict exists $second_stages $inst]} {
      set anchor [expr {[dict exists $follower $inst] ? [dict get $follower $inst] : $inst}]
      lappend leaders [list $inst [lindex [centre $anchor] 0]]
    }
  }
  set leaders [lmap entry [lsort -integer -index 1 $leaders] {lindex $entry 0}]
  set count [llength $bits]
  set total [llength $leaders]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set flops {}
    foreach inst [u_order [lrange $leaders $first $last]] {
      lappend flops $inst
      if {[dict exists $follower $inst]} { lappend flops [dict get $follower $inst] }
    }
    lappend chains [list [lindex $bits $index] $clock $flops]
  }
}

# STITCHING
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set stitched 0

proc new_buffer {name location input_net output_net} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $inst
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

foreach chain $chains {
  lassign $chain bit clock flops
  if {[llength $flops] > $chain_limit} { error "chain $bit would hold [llength $flops] flops" }
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]

  # The netlist ties each of these outputs low until its chain is stitched.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] != [lindex $cells_tie_low 0] || [llength [$out_net getITerms]] != 1} {
      error "scan_out\[$bit\] is driven by [$tie getName], not by a tie cell alone"
    }
    odb::dbInst_destroy $tie
  }

  set in_net [odb::dbNet_create $block "scan_in${bit}_buffered"]
  new_buffer "scan_in${bit}_buffer" [pin_location $in_port] [$in_port getNet] $in_net
  set previous $in_net
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    incr stitched
  }
  new_buffer "scan_out${bit}_buffer" [pin_location $out_port] $previous $out_net
}
if {$stitched != $scan_flops} { error "stitched $stitched of $scan_flops scan flops" }
global_connect

# CHAIN LISTING
set listing [open $level_dir/reports/scan_chains.txt w]
puts $listing [format "%-6s %-9s %-7s %-60s %s" chain clock length first last]
foreach chain $chains {
  lassign $chain bit clock flops
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts $listing [format "%-6s %-9s %-7d %-60s %s" $bit $clock [llength $flops] $first $last]
}
close $listing
puts [exec cat $level_dir/reports/scan_chains.txt]

# REPAIR AND LEGALIZE
# The chains' long hops, and the wire from the south pins to the ring node, get buffers here.
estimate_parasitics -placement
puts "channel nets held from wire-length repair: [repair_design_by_channel -slew_margin 20]"
clear_channels
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $level_dir/reports/scan_timing.rpt w]
puts $report "stage: scan stitching (placement parasitics, ideal clocks)"
puts $report "worst_setup_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "total_negative_slack_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $report
report_design_area

check_spares
finish_stage scan $level_dir/05_scan.odb yvec_engine
