set level $::env(LEVEL)
set corner $::env(CORNER)
set count $::env(COUNT)
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]

# READ
source $::env(TECH_DIR)/views.tcl
set lefs [list $tech_lef $cell_lef $sram_lef]
set libs [list $cell_lib($corner) $sram_lib($corner)]
if {$level eq "yvec_top"} {
  lappend lefs $::env(ENGINE_LEF)
  lappend libs $::env(ENGINE_LIB)
}
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# CONSTRAINTS
# The SDC's port budgets ask for clock arrivals, so the parasitics are read ahead of it. They
# are read again after it, as sign-off does, because its set_load only counts from then on.
set corner_name [string map {sg13g2_stdcell_ {}} [file rootname [file tail $cell_lib($corner)]]]
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner_name SIGNOFF_ROLE $corner] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# PARASITICS
# A driver without parasitics counts only where its net has a load. One with some of its net
# missing always counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
  error "report_parasitic_annotation printed no count"
}
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} { continue }
  if {![regexp {^ (\S+)$} $line -> name]} { continue }
  set pattern [string map {[ \\[ ] \\]} $name]
  set driver [get_pins -quiet $pattern]
  set net [expr {$driver eq "" ? [get_nets -quiet $pattern] : [get_nets -quiet -of_objects $driver]}]
  if {$section eq "partially" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded nets have no parasitics in $::env(SPEF): [lrange $missing 0 4]"
}

# PATHS
# Everything is copied out of the path ends first, because the next search or report frees them.
set ends [lrange [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
if {![llength $ends]} { error "no $check path was found" }
set paths {}
foreach end $ends {
  set points [get_property $end points]
  set start [[lindex $points 0] pin]
  lassign [split [[lindex $points 0] tag]] index scene side clock mark
  set pins [[$end path] pins]
  set capture [$end target_clk_path]
  set capture [expr {$capture eq "NULL" || [$end is_path_delay] ? {} : [list [$capture arrival] [[$end target_clk_edge] time]]}]
  lappend paths [dict create role [$end check_role] slack [$end slack] clock $clock mark $mark \
    clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]] capture $capture \
    output [expr {[$end is_output_delay] ? [$end margin] : ""}] end [$end pin] \
    points [lmap point $points { list [$point pin] [$point arrival] }]]
}

# The launch clock's arrival at a register's clock pin, less the time of its edge.
proc launch_latency {pin clock mark side} {
  foreach transition {rise fall} {
    set iterator [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [split [$path tag]] index scene reached name edge kind
      if {$name eq $clock && $edge eq $mark && $kind eq "(clock"} {
        $iterator finish
        return [expr {[$path arrival] - [edge_time $clock $mark]}]
      }
    }
    $iterator finish
  }
  error "no $clock arrival at [get_full_name $pin]"
}

proc edge_time {clock mark} {
  return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# An input port's delay and the launch clock's latency at its reference pin, in ns, from the
# path report. Without a reference pin the launch has no register, and the skew is left out.
proc input_delay {port end} {
  sta::redirect_string_begin
  report_checks -path_delay $::delay -from $port -to $end -format full_clock_expanded -digits 6
  set text [split [sta::redirect_string_end] "\n"]
  set number {(-?[0-9]+\.[0-9]+)}
  set first [lsearch -regexp $text "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)"]
  set at [lsearch -regexp $text "^\\s*$number\\s+$number\\s+\\S*\\s*input external delay"]
  if {$first < 0 || $at < 0} { error "no launch edge or input delay in the path report from [get_full_name $port]" }
  regexp "^\\s*$number\\s+$number" [lindex $text $first] -> increment edge
  regexp "^\\s*$number\\s+$number" [lindex $text $at] -> delay time
  if {![regexp {^\s*\S+\s+\S+\s+[v^]\s+\S+/\S+ \(\S+\)$} [lindex $text $at-1]]} { return [list $delay {}] }
  return [list $delay [expr {$time - $delay - $edge}]]
}

# EXCERPTS
set handle [open $::env(TABLE) w]
puts $handle "$level, func mode, $corner_name: the [llength $paths] worst $check paths (ns)"
puts $handle "  skew: capture clock arrival at its register minus launch clock arrival at its register"
puts $handle "  data: cell plus wire, from the launch register's clock pin or the input port to the endpoint"
puts $handle "  port: the input or output delay; the register of a port is the reference pin of that delay"
puts $handle [format "  %7s %7s %7s %7s %7s %7s  %s" slack data cell wire skew port "startpoint -> endpoint"]
foreach path $paths {
  dict with path {}
  lassign [lindex $points 0] start previous
  set cell 0.0
  set wire 0.0
  set launch {}
  set outside {}
  if {[$start is_top_level_port]} {
    lassign [input_delay $start $end] outside reference
    if {$reference ne ""} { set launch [expr {$reference * 1e-9}] }
  } else {
    if {$clock_pin eq ""} { error "no clock pin ahead of [get_full_name $start]" }
    set launch [launch_latency $clock_pin $clock $mark $delay]
    set cell [expr {$previous - $launch - [edge_time $clock $mark]}]
  }
  foreach point [lrange $points 1 end] {
    lassign $point pin arrival
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    } else {
      set cell [expr {$cell + $arrival - $previous}]
    }
    set previous $arrival
  }
  set skew -
  if {$launch ne "" && $capture ne ""} {
    set skew [format %.3f [expr {([lindex $capture 0] - [lindex $capture 1] - $launch) * 1e9}]]
  }
  # The margin of an output hold check is the output delay with its sign turned.
  if {$output ne ""} {
    set outside [expr {($outside eq "" ? 0 : $outside) + ($delay eq "max" ? 1e9 : -1e9) * $output}]
  }
  set port -
  if {$outside ne ""} { set port [format %.3f $outside] }
  set label [expr {$role in {setup hold} ? "" : " ($role)"}]
  puts $handle [format "  %+7.3f %7.3f %7.3f %7.3f %7s %7s  %s -> %s%s" [expr {$slack * 1e9}] [expr {($cell + $wire) * 1e9}] \
    [expr {$cell * 1e9}] [expr {$wire * 1e9}] $skew $port [get_full_name $start] [get_full_name $end] $label]
}
puts $handle [format "  worst %s slack %.6f ns" $check [expr {[dict get [lindex $paths 0] slack] * 1e9}]]

# TRANSITION
# The pin with the least transition slack against the SDC's limits, data and clock alike.
sta::redirect_string_begin
report_check_types -max_slew
set text [sta::redirect_string_end]
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $text -> pin limit slew slack state]} {
  error "report_check_types printed no transition line"
}
puts $handle "  least transition slack: $pin, $slew ns against a limit of $limit ns ($state)"
close $handle
puts "$corner done"
