source $::env(TECH_DIR)/views.tcl
set level_dir $::env(LEVEL_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set spef $::env(SPEF)
set macro_libs [string map [list CORNER $corner] $::env(MACRO_LIBS)]

# DESIGN
# The session repeats what the sign-off command loads for one mode and corner: the routed
# database, the macros by their Liberty views, its own extracted parasitics and the mode's SDC
# with propagated clocks and on-chip variation.
foreach file [concat [list $level_dir/final.odb $spef] $macro_libs] {
  if {![file exists $file]} { error "missing input $file" }
}
suppress_message STA 1212
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
foreach macro_lib $macro_libs { read_liberty $macro_lib }
read_db $level_dir/final.odb

# The sign-off command writes its SPEF with a bar as divider where names hold a slash.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  read_spef $::spef
  sta::set_path_divider /
}
read_parasitics

# MODE CONSTRAINTS
eval [exec python3 flow/handoff_config.py $::env(SIGNOFF_CONFIG)]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $::env(SIGNOFF_CORNER) SIGNOFF_ROLE $::env(SIGNOFF_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
foreach file [dict get $signoff_modes $mode] { source $file }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's set_load is only timed once the parasitics are read again.
sta::worst_slack_cmd max
read_parasitics

# BUDGETED PORTS
# The same selection as the read-back of the model: a budget for this mode in the sign-off
# configuration, and neither a clock nor held by case analysis.
proc first_entry {name key} {
  foreach entry $::signoff_ports {
    if {[dict exists $entry modes] && $::mode ni [dict get $entry modes]} continue
    if {[string match [dict get $entry name] $name] && [dict exists $entry $key]} { return [dict get $entry $key] }
  }
  return {}
}
set budgeted_inputs {}
set budgeted_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set pin [sta::get_port_pin_error port $port]
  if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
  if {[first_entry $name ${direction}_ns] eq "" && [first_entry $name ${direction}_pct] eq ""} continue
  if {$direction eq "input"} { lappend budgeted_inputs $port } else { lappend budgeted_outputs $port }
}

# PORT SLACK PER CLOCK
proc worst_by_clock {delay side ports} {
  set found {}
  if {![llength $ports]} { return $found }
  set select [expr {$side eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $select $ports -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_full_name [get_property $path [expr {$side eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]
    set slack [get_property $path slack]
    if {![dict exists $found $clock] || $slack < [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

# SLACK AS SIGNED OFF, THEN NOMINAL
# The nominal pass drops the derates, as the read-back of the timing model does.
set out [open $::env(OUT) w]
puts "ports [llength $budgeted_inputs] inputs and [llength $budgeted_outputs] outputs with budgets"
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  puts $out [join [list worst $corner $mode $check [format %.4f $worst]] \t]
  puts [format "%-5s %-5s %-5s all paths %8.3f ns" $corner $mode $check $worst]
}
foreach label {signoff nominal} {
  if {$label eq "nominal"} { unset_timing_derate }
  foreach {check delay} {setup max hold min} {
    foreach {side ports} [list input $budgeted_inputs output $budgeted_outputs] {
      dict for {clock worst} [worst_by_clock $delay $side $ports] {
        lassign $worst slack start end
        puts $out [join [list $label $corner $mode $check $clock $side [format %.4f $slack] $start $end] \t]
        puts [format "%-7s %-5s %-5s %-5s %-9s %-6s %8.3f ns  %s -> %s" $label $corner $mode $check $clock $side $slack $start $end]
      }
    }
  }
}
puts $out end
close $out
puts "FLAT-DONE $corner $mode"
