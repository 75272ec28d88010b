source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_procs.tcl

read_views [list $::env(ENGINE_LEF)]
read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
read_db $level_dir/06_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_setup
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $cells_antenna]

# DIODES AT THE PINS AND AT THE GATES THAT THE ENGINES DRIVE
# Every input pin of the top gets its diode here, and each engine protects its own inputs the
# same way. An engine output joins its net only on Metal3, the pin layer, so a gate that the
# router reaches over Metal2 first has no discharge path below Metal3. Each gate that an
# engine output drives gets a diode beside it.
proc add_diode {net x y} {
  global block diode_master diode_count
  incr diode_count
  set diode [odb::dbInst_create $block $diode_master engine_diode_$diode_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc protect_engine_loads {} {
  global block
  foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$iterm getIoType] != "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} { continue }
      if {[net_has_diode $net]} { continue }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load getIoType] != "INPUT" || [[$load_inst getMaster] isBlock]} { continue }
        add_diode $net {*}[$load_inst getLocation]
      }
    }
  }
}

# The port nets are dont_touch for timing repair, which also refuses new pins, so they are
# released while the pin diodes join them.
proc protect_port_nets {} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net != "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set count [protect_input_pins]
  foreach net $held { $net setDoNotTouch 1 }
  return $count
}

# An engine input whose own diode joins above the pin layer has its diffusion stated in the
# engine's LEF from that layer up only. The antenna checker reads the largest figure of a pin
# whatever its layer, so those pins are found from the LEF text and each gets a diode of the
# top's beside it, just outside the engine.
proc engine_pins_joined_above {lef_file} {
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
      set input 0
      set pin_layer ""
      set stated {}
      continue
    }
    if {$pin eq ""} { continue }
    if {[regexp {DIRECTION INPUT} $line]} { set input 1 }
    if {[regexp {ANTENNADIFFAREA [0-9.]+(?: LAYER (\S+))? ;} $line -> layer]} { lappend stated $layer }
    if {$pin_layer eq "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} { set pin_layer $layer }
    if {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      if {$input && [llength $stated] > 0 && "" ni $stated && $pin_layer ni $stated} { lappend pins $pin }
      set pin ""
    }
  }
  return $pins
}

proc protect_engine_pins {pins} {
  global block diode_master
  set site_gap [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    set engine [$block findInst $name]
    set box [$engine getBBox]
    foreach pin $pins {
      set iterm [$engine findITerm $pin]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} { continue }
      lassign [$iterm getAvgXY] ok x y
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $site_gap - [$diode_master getWidth]}]
      } else {
        set x [expr {[$box xMax] + $site_gap}]
      }
      add_diode [$iterm getNet] $x $y
      incr count
    }
  }
  return $count
}

set diode_count 0
protect_engine_loads
puts "antenna diodes at gates that the engines drive: $diode_count"
set joined_above [engine_pins_joined_above $::env(ENGINE_LEF)]
puts "engine inputs whose diode joins above the pin layer: [llength $joined_above]"
puts "antenna diodes beside those engine pins: [protect_engine_pins $joined_above]"
puts "antenna diodes at the input pins outside the channels: [protect_port_nets]"
global_connect
detailed_placement
check_placement -verbose

# ROUTING LAYERS
# Signals route on Metal2 to TopMetal1, TopMetal2 carries power only. The derates are low for
# this kit because the spine is sized by its vertical wiring: at 0.5 on Metal2 the middle of
# the spine overflowed, and at 0.3 (0.15 on Metal3) some edges still overflowed where the
# channels open into the spine.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05

# GLOBAL ROUTE
# The router stops on any overflow that its congestion iterations leave, so a stage that
# passes has none. Its congestion report keeps the edges that overflowed before them. Ten
# iterations are enough: twenty ended no better.
proc congested_edges {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}
# The estimate joins each pin to the centre of its routing cell, and the router takes the pin
# from the detailed router's access point rather than from the middle of its shape (r20's
# checkpoint: 85 of the 200 worst endpoints over the correlation target, against 153 without).
pin_access
global_route -congestion_iterations 10 -verbose -congestion_report_file $level_dir/reports/grt_congestion.rpt
set first_edges [congested_edges $level_dir/reports/grt_congestion.rpt]

proc slack_line {label} {
  return [format "%-28s setup %7.3f ns  tns %9.3f ns  hold %7.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
estimate_parasitics -global_routing
set summary [list [slack_line "global route"]]

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Long nets of the output merge still carry up to 60% more load once routed than their global
# routes give, with the layer figures within 3% of extraction. Slew and capacitance keep 40%
# of margin for that. Setup keeps 0.3 ns. At the 200 worst endpoints this estimate read setup
# at most 0.179 ns better than extraction (r20's checkpoint routed again with the pin access
# points; 0.099 ns in r19, none in r20 as built), and the margin covers that with 0.1 ns to spare.
global_route -start_incremental
puts "channel nets held from wire-length repair: [repair_design_by_channel -slew_margin 40 -cap_margin 40]"
# Timing repair leaves the channel nets alone too. Within the incremental route each new cell
# is legalized at once, and one midway along a channel has no site within reach.
set held [hold_channel_nets]
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
repair_timing -hold -hold_margin 0.08 -skip_buffer_removal
foreach net $held { $net setDoNotTouch 0 }
protect_engine_loads
puts "antenna diodes at gates that the engines drive, after repair: $diode_count"
puts "antenna diodes at the input pins after repair: [protect_port_nets]"
global_connect
clear_channels
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/grt_congestion_repaired.rpt
set repaired_edges [congested_edges $level_dir/reports/grt_congestion_repaired.rpt]
estimate_parasitics -global_routing
lappend summary [slack_line "repaired"]

# ANTENNAS
# The port nets were held as they are for timing repair. Antenna repair may need a diode on
# them, so they are released here, after the last timing repair.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net != "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
repair_antennas $cells_antenna -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
estimate_parasitics -global_routing
lappend summary [slack_line "antennas repaired"]
lappend summary [clock_pin_slew]
puts "clk_core endpoints in grt_slack.txt: [write_endpoint_slack $level_dir/reports/grt_slack.txt clk_core slow]"

# The diodes must have followed their nets through every repair.
set bare {}
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getIoType] != "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} { continue }
    if {![net_has_diode $net]} { lappend bare "$name/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $bare] > 0} { error "engine outputs whose net has no diode: [join [lrange $bare 0 9] {, }]" }
check_input_pins_protected

# REPORTS
set report $level_dir/reports/grt_timing.rpt
set file [open $report w]
puts $file "stage: global route (global-route parasitics, propagated clocks, 5% OCV)"
puts $file "overflow 0 (gcell edges overflowed before the congestion iterations: $first_edges, in the incremental route after repair: $repaired_edges)"
puts $file [join $summary "\n"]
close $file
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $level_dir/reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
puts [join $summary "\n"]

# PIN NET GUIDES
puts "input pin nets folded to the pin layer: [fold_pin_net_guides Metal2]"

source $::env(FLOW_DIR)/spares.tcl; check_spares
finish_stage grt $level_dir/07_grt.odb yvec_engine
