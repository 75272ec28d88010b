set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "yvec_top"}]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set views_dir $::env(VIEWS_DIR)
set wrapper [expr {[info exists ::env(WRAPPER)] ? $::env(WRAPPER) : "scripts/${level}_wrapper.v"}]
set config [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/$level.toml"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set cell_lib_name {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set model_lib $views_dir/$level/${level}_$corner.lib

# PHYSICAL VIEWS
# read_lef stops the session on an error. A master that comes out empty or without pins is
# caught here.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
if {$level eq "yvec_top"} { lappend lefs $views_dir/yvec_engine/yvec_engine.lef }
lappend lefs $views_dir/$level/$level.lef
foreach lef $lefs {
  if {![file exists $lef]} { error "missing view $lef" }
  read_lef $lef
}
foreach master [lsort -unique [list yvec_engine $level]] {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL" || [$found getWidth] == 0 || [llength [$found getMTerms]] == 0} {
    error "LEF master $master is missing or empty"
  }
  puts [format "lef %s %.2f x %.2f um, %d pins" $master [expr {[$found getWidth] / 1000.0}] \
    [expr {[$found getHeight] / 1000.0}] [llength [$found getMTerms]]]
}

# TIMING VIEWS
# The cell library is read for the port drivers only.
foreach lib [list $platform/lib/$cell_lib_name($corner).lib $model_lib] {
  if {![file exists $lib]} { error "missing view $lib" }
  read_liberty $lib
}
read_verilog $wrapper
link_design ${level}_wrapper

# Every pin of the model must reach a port of the wrapper, or a path would go untimed. The
# model lists VDD and VSS as plain inputs, which the wrapper leaves open.
set model_pins {}
foreach pin [get_pins -of_objects [get_cells u_top]] {
  if {[get_property $pin lib_pin_name] in {VDD VSS}} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_ports -quiet -of_objects $net]] != 1} {
    error "model pin [get_full_name $pin] is not wired to a port of the wrapper"
  }
  lappend model_pins $pin
}
set physical_pins 0
foreach terminal [[[ord::get_db] findMaster $level] getMTerms] {
  if {[$terminal getSigType] ni {POWER GROUND}} { incr physical_pins }
}
if {[llength $model_pins] != $physical_pins} {
  error "the Liberty model has [llength $model_pins] signal pins and the LEF $physical_pins"
}
puts "wrapper [llength $model_pins] model pins wired to ports"

# SIGN-OFF LIMITS
eval [exec python3 flow/handoff_config.py $config]
proc first_entry {name key} {
  foreach entry $::signoff_ports {
    if {[dict exists $entry modes] && $::mode ni [dict get $entry modes]} continue
    if {[string match [dict get $entry name] $name] && [dict exists $entry $key]} { return [dict get $entry $key] }
  }
  return {}
}

# CLOCK PINS
# The model marks its clock pins and carries the spread of each tree as min and max clock
# tree path arcs.
set handle [open $model_lib]
set liberty [read $handle]
close $handle
set clocks {}
foreach {block name} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;} $liberty] {
  set body [string range $liberty [string first $block $liberty] end]
  set body [string range $body 0 [string first "\n    \u007d" $body]]
  set arrival {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      error "clock pin $name has no ${side}_clock_tree_path arc"
    }
    lappend arrival $value
  }
  dict set clocks $name $arrival
}
if {![dict size $clocks]} { error "the model marks no clock pin" }

# CLOCKS
foreach name [dict keys $clocks] {
  set limit {}
  foreach entry $::signoff_clocks {
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
    if {[string match [dict get $entry name] $name]} { set limit $entry; break }
  }
  if {$limit eq ""} { error "no sign-off clock entry for $name in mode $mode" }
  create_clock -name $name -period [dict get $limit period_ns] [get_ports $name]
  set_clock_uncertainty -hold [lindex [dict get $limit uncertainty_ns] 0] [get_clocks $name]
  set_clock_uncertainty -setup [lindex [dict get $limit uncertainty_ns] 1] [get_clocks $name]
  set_propagated_clock [get_clocks $name]
}

# DRIVE AND LOAD
# No derate is set. The model holds nominal delays with the data and clock paths merged into
# one arc, so the 5% on-chip variation of the sign-off cannot be split back onto them. The
# check compares with the flat block timed the same way.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set driver [first_entry $name driver]
  set load [first_entry $name load_ff]
  if {[get_property $port direction] eq "input" && $driver ne ""} {
    set_driving_cell -lib_cell $driver $port
  }
  if {[get_property $port direction] eq "output" && $load ne ""} {
    set_load [expr {$load / 1000.0}] $port
  }
}

# MODE CONSTRAINTS OF THE BLOCK
# The block's SDC of the mode names the inputs that it holds constant, which are held at the
# wrapper as well and get no budget. Its closing comments give the mean clock arrival at the
# registers, from which the budgets count.
set mode_sdc $views_dir/$level/${level}_$mode.sdc
if {![file exists $mode_sdc]} { error "missing view $mode_sdc" }
set handle [open $mode_sdc]
set sdc_text [read $handle]
close $handle
set held {}
foreach {line value name} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $sdc_text] {
  set_case_analysis $value [get_ports $name]
  lappend held $name
}
set insertion {}
foreach {line name means} [regexp -all -inline -line {^# mean_clock_arrival (\S+) (.*)$} $sdc_text] {
  if {![dict exists $means $corner]} { error "$mode_sdc gives no $corner arrival for $name" }
  dict set insertion $name [dict get $means $corner]
}
foreach {name spread} $clocks {
  if {![dict exists $insertion $name]} { error "$mode_sdc gives no mean arrival for clock pin $name" }
  puts [format "clock %s mean arrival %.4f ns, model tree %.4f to %.4f ns" $name [dict get $insertion $name] {*}$spread]
}

# PORT BUDGETS
# A port is timed against every clock that the model relates it to. Ports without a budget
# in this mode (clocks, resets and scan controls) are listed and left out.
set budgeted_inputs {}
set budgeted_outputs {}
set unbudgeted {}
foreach pin $model_pins {
  set port [get_ports -of_objects [get_nets -of_objects $pin]]
  set name [get_full_name $port]
  if {[dict exists $clocks $name] || $name in $held} continue
  set direction [get_property $port direction]
  set related {}
  foreach clock [dict keys $clocks] {
    if {[llength [get_timing_edges -from u_top/$clock -to $pin]]} { lappend related $clock }
  }
  set budget [first_entry $name ${direction}_ns]
  set share [first_entry $name ${direction}_pct]
  if {$related eq "" || ($budget eq "" && $share eq "")} {
    lappend unbudgeted $name
    continue
  }
  set add {}
  foreach clock $related {
    set window $budget
    if {$window eq ""} {
      set period [get_property [get_clocks $clock] period]
      set window [lmap value $share { expr {$value * $period / 100.0} }]
    }
    lassign $window least most
    set arrival [dict get $insertion $clock]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$most + $arrival}] {*}$add $port
      set_input_delay -clock $clock -min [expr {$least + $arrival}] -add_delay $port
    } else {
      set_output_delay -clock $clock -max [expr {$most - $arrival}] {*}$add $port
      set_output_delay -clock $clock -min [expr {$least - $arrival}] -add_delay $port
    }
    set add -add_delay
  }
  if {$direction eq "input"} { lappend budgeted_inputs $port } else { lappend budgeted_outputs $port }
}
puts "ports [llength $budgeted_inputs] inputs and [llength $budgeted_outputs] outputs with budgets, [llength $unbudgeted] without: [lsort $unbudgeted]"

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

set out [open $::env(OUT) w]
foreach {check delay} {setup max hold min} {
  foreach {side ports} [list input $budgeted_inputs output $budgeted_outputs] {
    dict for {clock worst} [worst_by_clock $delay $side $ports] {
      lassign $worst slack start end
      puts $out [join [list model $corner $mode $check $clock $side [format %.4f $slack] $start $end] \t]
      puts [format "%-5s %-5s %-5s %-9s %-6s %8.3f ns  %s -> %s" $corner $mode $check $clock $side $slack $start $end]
    }
  }
}
puts $out end
close $out
puts "READ-DONE $level $corner $mode"
