source $::env(FLOW_DIR)/common.tcl

read_views
read_def $::env(ECO_DIR)/spliced.def
set block [ord::get_db_block]
set out $::env(ECO_DIR)
source $out/restore.tcl
# DEF holds no routing layer range, which the base's route stage set.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach name $dont_touch_insts { [$block findInst $name] setDoNotTouch 1 }
foreach name $dont_touch_nets { [$block findNet $name] setDoNotTouch 1 }

set handle [open $out/touched_nets.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle

# DESIGN RULES
# The spliced wiring is checked as ordinary wiring over the box of the touched nets' pins. A
# fault that names a touched net becomes a keep-out for the next round's routing.
set x1 Inf
set y1 Inf
set x2 -Inf
set y2 -Inf
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
drt::check_drc -box $region -output_file $out/reports/eco_drc.rpt
set handle [open $out/reports/eco_drc.rpt]
set text [read $handle]
close $handle
set faults [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
set count [regexp -all {violation type:} $text]
if {[llength $faults] / 8 != $count} { error "eco_drc.rpt: [expr {[llength $faults] / 8}] of $count faults read" }
puts "design rules over ([join $region {, }]): $count faults"
# A fault at a pin of a used spare passes that spare over in the next round's patch, since
# the router could not reach the pin past the held wiring. Any other fault becomes a keep-out.
if {$count > 0} {
  set handle [open $out/used_spares.txt]
  set used [split [string trim [read $handle]] "\n"]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set grow 0.1
  set keepouts [open $out/keepouts.txt a]
  set blocked [open $out/blocked_spares.txt a]
  foreach {match type sources fx1 fy1 fx2 fy2 layer} $faults {
    set names [lmap source [split [string trim $sources] " "] { regsub {^net:} $source {} }]
    if {![llength [lmap name $names { expr {$name in $touched ? $name : [continue]} }]]} {
      error "a fault outside the touched nets: $type $sources"
    }
    set bx1 [expr {round(($fx1 - 0.3) * $dbu)}]
    set by1 [expr {round(($fy1 - 0.3) * $dbu)}]
    set bx2 [expr {round(($fx2 + 0.3) * $dbu)}]
    set by2 [expr {round(($fy2 + 0.3) * $dbu)}]
    set spare ""
    foreach name $used {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $names} { continue }
        set box [$iterm getBBox]
        if {[$box xMin] < $bx2 && [$box xMax] > $bx1 && [$box yMin] < $by2 && [$box yMax] > $by1} { set spare $name }
      }
    }
    if {$spare ne ""} {
      puts $blocked $spare
      puts "fault at a pin of $spare: $type $sources ($fx1 $fy1) ($fx2 $fy2) $layer"
    } else {
      puts $keepouts [list $layer [expr {round(($fx1 - $grow) * $dbu)}] [expr {round(($fy1 - $grow) * $dbu)}] \
        [expr {round(($fx2 + $grow) * $dbu)}] [expr {round(($fy2 + $grow) * $dbu)}]]
      puts "fault: $type $sources ($fx1 $fy1) ($fx2 $fy2) $layer"
    }
  }
  close $keepouts
  close $blocked
  puts "FLOW-DONE final-rules"
  exit
}

# ANTENNAS
# A touched net over the ratio is named in a file, and the patch stage joins a spare diode
# of the nearest group to it in the next round.
set antennas [check_antennas -report_file $out/reports/antenna.rpt]
set handle [open $out/reports/antenna.rpt]
set named [lsort -unique [regexp -all -inline -line {^Net: (\S+)} [read $handle]]]
close $handle
set nets [lsort -unique [lmap {match name} $named { set name }]]
set handle [open $out/antenna_nets.txt w]
puts $handle [join $nets "\n"]
close $handle
puts "antenna check: $antennas nets over the ratio [join $nets {, }]"
if {$antennas > 0} {
  set untouched [lmap name $nets { expr {$name in $touched ? [continue] : $name} }]
  if {[llength $untouched]} { error "nets that the change did not touch break the antenna rule: [join $untouched {, }]" }
  puts "FLOW-DONE final-antenna"
  exit
}

# FILL
# No cell moved, so the fill of the base stands and the filler adds nothing.
set fill_before [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_fill_}]]
filler_placement $cells_fill
set fill_after [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sg13g2_fill_}]]
puts "fill cells: $fill_before before, $fill_after after"
if {$fill_after != $fill_before} { error "the filler added [expr {$fill_after - $fill_before}] cells" }
global_connect
check_placement

# HAND-OFF FILES
# The database and the DEF are written ahead of extraction, which drops the router's patches.
check_supplies
check_masters [list $cells_antenna]
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTION
# As in the base: the kit's nominal rules, with every capacitance scaled by the spread of the
# maximum and minimum rule sets at the slow and fast corners.
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final_typ.spef
set handle [open $out/final_typ.spef]
set nominal [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $nominal] < 0} { error "final_typ.spef has no C_UNIT line of 1 PF" }
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $out/final_$corner.spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
  close $handle
}

# TIMING WITH EXTRACTED PARASITICS
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $sram_lib($corner)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_setup
foreach corner {slow typ fast} {
  read_spef -corner $corner $out/final_$corner.spef
}
write_sdc -no_timestamp $out/final.sdc

# OPENS
# The rule check does not see an open, so no net may be partly annotated and no touched net's
# driver may be left out. Open spare outputs and unused SRAM outputs are unannotated drivers
# in the base too.
report_parasitic_annotation -report_unannotated > $out/reports/annotation.txt
set handle [open $out/reports/annotation.txt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "annotation.txt: no count of unannotated drivers"
}
set missing {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[string first "\n $pin\n" $annotation] >= 0} { lappend missing $name }
  }
}
puts "parasitics: $unannotated unannotated drivers, $partial partly annotated, touched nets left out: [llength $missing]"
if {$partial > 0 || [llength $missing]} { error "nets without complete parasitics: [join $missing {, }], see reports/annotation.txt" }

set report $out/reports/final_timing.rpt
set file [open $report w]
puts $file "stage: eco final (extracted parasitics, propagated clocks, 5% OCV)"
foreach name {slow typ fast} {
  set scene [sta::find_scene $name]
  puts $file "  $name setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
  puts $file "  $name setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  puts $file "  $name hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
}
close $file
foreach name {slow typ fast} {
  report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -10 $report]

# CHANGED PATHS
# Each new net: driver, loads, routed length and the driver's transition at the slow corner,
# against the spare gates' 0.6 ns bound. Then the paths through the change at slow setup and
# fast hold.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set length 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} { continue }
      set dx [$shape getDX]
      set dy [$shape getDY]
      incr length [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set budget 0.6
set changed [open $out/reports/changed_paths.txt w]
puts $changed [format "%-34s %-34s %5s %9s %11s %9s" net driver loads length_um transition_ns bound_ns]
set over {}
foreach name $touched {
  set net [$block findNet $name]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } else { incr loads }
  }
  if {$driver eq "" || ![string match eco_spare_* $driver]} { continue }
  set length [routed_length $net]
  set pin [get_pins $driver]
  set transition [get_property $pin slew_max]
  if {$transition > $budget} { lappend over $name }
  puts $changed [format "%-34s %-34s %5d %9.1f %11.3f %9.3f" $name $driver $loads $length $transition $budget]
}
puts $changed ""
close $changed
foreach {kind scene title} {max slow "setup, slow corner" min fast "hold, fast corner"} {
  report_checks -path_delay $kind -scenes $scene -through [get_pins {eco_spare_*/Y eco_spare_*/X}] \
    -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance} -digits 3 > $out/reports/changed_$kind.rpt
  set changed [open $out/reports/changed_paths.txt a]
  puts $changed "$title, worst paths through the change:"
  puts $changed [exec cat $out/reports/changed_$kind.rpt]
  close $changed
}
set changed [open $out/reports/changed_paths.txt a]
close $changed
puts [exec cat $out/reports/changed_paths.txt]
if {[llength $over]} { error "new nets over the $budget ns transition bound: [join $over {, }]" }

report_design_area
puts "FLOW-DONE final"
