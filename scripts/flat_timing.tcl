set corner $::env(CORNER)
set engine_copies {u_engine0 u_engine1 u_engine2 u_engine3}
set report_file $::env(REPORT)
set shown_paths 20

proc item {name passed detail} {
  puts [format "%-5s %-15s %-4s  %s" $::corner $name [expr {$passed ? "pass" : "FAIL"}] $detail]
}

proc path_line {path} {
  return [format "%.3f ns %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worst_paths {delay count args} {
  return [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
}

# READ
source $::env(TECH_DIR)/views.tcl
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design yvec_top
foreach copy $engine_copies {
  if {[get_cells -quiet $copy] eq ""} { error "the top has no instance $copy" }
}

# The top's SDC computes its port budgets from the clock arrival, so the parasitics come first.
# They are read again after the SDC, because its set_load is only timed right then. Timing is
# updated before that second read, which otherwise adds every net's capacitance a second time.
# The top's file goes first each time: read later, it would cut the engines' part off every
# net that crosses their pins.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach copy $::engine_copies {
    read_spef -path $copy $::env(ENGINE_SPEF)
  }
}

read_parasitics
if {$::env(IDEAL_CLOCKS) ne "1"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
sta::worst_slack_cmd max
read_parasitics

# PARASITICS
# A driver without parasitics counts only where its net has a load. One with some of its net
# missing always counts.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
  error "report_parasitic_annotation printed no count"
}
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} { continue }
  if {![regexp {^ (\S+)$} $line -> name]} { continue }
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {$section eq "partially" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
    lappend missing $name
  }
}
item parasitics [expr {[llength $missing] == 0}] \
  "[file tail $::env(TOP_SPEF)] and [llength $engine_copies] copies of [file tail $::env(ENGINE_SPEF)], [llength $missing] loaded nets without parasitics, $unannotated drivers unannotated, $partial partly [lrange $missing 0 4]"

# SLACK
set report [open $report_file w]
puts $report "Flat timing of yvec_top at the $corner corner\n"
foreach {check delay} {setup max hold min} {
  set worst [worst_paths $delay 1]
  if {[llength $worst] == 0} { error "no $check path was found" }
  set path [lindex $worst 0]
  item $check [expr {[get_property $path slack] >= 0}] [path_line $path]

  set crossing [worst_paths $delay $shown_paths -through [get_pins -of_objects [get_cells $engine_copies]]]
  if {[llength $crossing] == 0} { error "no $check path crosses the engine pins" }
  set path [lindex $crossing 0]
  item "$check boundary" [expr {[get_property $path slack] >= 0}] [path_line $path]

  puts $report "Worst $check paths through the engine pins"
  foreach path [lrange $crossing 0 [expr {$shown_paths - 1}]] { puts $report "  [path_line $path]" }
  puts $report ""
  # The body runs in the helper's own scope, so it gets the command with its values filled in.
  sta::with_output_to_variable detail [list report_checks -path_delay $delay -format full_clock_expanded \
    -digits 3 -through [get_pins -of_objects [get_cells $engine_copies]]]
  if {[string first "Startpoint" $detail] < 0} { error "the $check path report holds no path" }
  puts $report $detail
}
close $report
puts "$corner done"
