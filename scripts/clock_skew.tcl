set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_core"}]
set parasitics $::env(PARASITICS)
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5}]
if {![string is double -strict $::env(SKEW_TARGET_NS)] || $::env(SKEW_TARGET_NS) <= 0} {
  error "SKEW_TARGET_NS must be a positive number of ns, not '$::env(SKEW_TARGET_NS)'"
}
set target $::env(SKEW_TARGET_NS)

# READ
source $::env(TECH_DIR)/views.tcl
foreach file [list $::env(ODB) $::env(ENGINE_LIB) $::env(SDC)] {
  if {![file readable $file] || [file size $file] == 0} { error "cannot read $file" }
}
if {$parasitics ne "placement" && (![file readable $parasitics] || [file size $parasitics] == 0)} {
  error "cannot read parasitics $parasitics"
}
# Placement parasitics take the slow corner's wire RC, which the RC file sets only for a scene
# of that name.
if {$parasitics eq "placement"} {
  define_corners slow
  set read_lib {read_liberty -corner slow}
} else {
  set read_lib read_liberty
}
foreach lib [list $cell_lib(slow) $sram_lib(slow) $::env(ENGINE_LIB)] { {*}$read_lib $lib }
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "yvec_top"} { error "$::env(ODB) holds no yvec_top block" }

proc load_parasitics {} {
  if {$::parasitics eq "placement"} {
    source $::env(TECH_DIR)/rc_yvec_top.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::parasitics
  }
}

# CONSTRAINTS
# Loaded as the path excerpts load them. The parasitics go in ahead of the SDC, whose port
# budgets ask for clock arrivals, and again after it, because its set_load counts only from then.
load_parasitics
set corner_name [string map {sg13g2_stdcell_ {}} [file rootname [file tail $cell_lib(slow)]]]
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner_name SIGNOFF_ROLE slow] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
load_parasitics

# PARASITICS
set parasitic_faults {}
if {$parasitics ne "placement"} {
  # A driver without parasitics counts only where its net has a load, because the open outputs
  # of spare cells have none. A partly annotated net always counts, and the spread is still
  # printed before the check fails.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
    error "report_parasitic_annotation printed no count"
  }
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} { continue }
    if {![regexp {^ (\S+)$} $line -> name]} { continue }
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$section eq "partially" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
      lappend parasitic_faults $name
    }
  }
}

# CLOCK PATHS
# Cells between the clock port and a clock pin, counted on the database netlist. Repeaters are
# the buffers that the flow adds after the tree builder, named clkbuf_repeater_*.
proc clock_path_cells {iterm} {
  set buffers 0
  set repeaters 0
  set gates 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[[$iterm getInst] getName] has an open clock pin" }
    if {[llength [$net getBTerms]] > 0} { break }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      incr gates
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
      incr buffers
      if {[string match clkbuf_repeater_* [$inst getName]]} { incr repeaters }
      set iterm [$inst findITerm A]
    } else {
      error "clock path of [[$iterm getInst] getName] passes through [$inst getName] ($master)"
    }
  }
  return [list $buffers $repeaters $gates]
}

# REGISTER ARRIVALS
# The late (setup launch) arrival of the rising edge, the one that the spread is measured on.
set rows {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_engine* $name]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || ![string is double -strict $early]} {
    error "no $clock_name arrival at $name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { error "$name is not in the database" }
  lappend rows [list $arrival $early $name {*}[clock_path_cells $iterm]]
}
if {[llength $rows] < 2} { error "found [llength $rows] $clock_name registers outside the engines" }
set rows [lsort -real -index 0 $rows]
set earliest [lindex $rows 0 0]
set latest [lindex $rows end 0]
set spread [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]] / [llength $rows]}]

proc row_line {row} {
  lassign $row arrival early name buffers repeaters gates
  return [format "  %7.3f %7.3f %7d %9d %5d  %s" $arrival $early $buffers $repeaters $gates $name]
}
set header [format "  %7s %7s %7s %9s %5s  %s" late early buffers repeaters gates "clock pin"]

set lines {}
lappend lines "yvec_top $clock_name register clock arrivals, $corner_name, parasitics [expr {$parasitics eq {placement} ? {estimated from placement} : $parasitics}]"
lappend lines "database $::env(ODB)"
lappend lines [format "registers %d (engines excluded), rising edge, late arrival (ns)" [llength $rows]]
lappend lines [format "  min %.3f  max %.3f  spread %.3f  mean %.3f" $earliest $latest $spread $mean]
lappend lines "latest 10" $header
foreach row [lreverse [lrange $rows end-9 end]] { lappend lines [row_line $row] }
lappend lines "earliest 10" $header
foreach row [lrange $rows 0 9] { lappend lines [row_line $row] }

# REPEATER COUNTS
set by_count {}
foreach row $rows { dict incr by_count [lindex $row 4] }
lappend lines "registers by repeaters on their clock path: [join [lmap {count number} [lsort -integer -stride 2 -index 0 $by_count] {format "%d: %d" $count $number}] {, }]"

# ENGINE EDGE
# An engine's registers see its clk_core pin arrival plus the insertion delay of its own tree,
# which its timing model gives as the max clock tree path arc.
set handle [open $::env(ENGINE_LIB)]
set liberty [read $handle]
close $handle
set start [string first "timing_type : max_clock_tree_path" $liberty]
if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $liberty -> insertion]} {
  error "$::env(ENGINE_LIB) gives no max clock tree path"
}
lappend lines [format "engine edge (pin arrival + insertion %.3f ns)" $insertion]
set edges {}
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  set pin [get_pins $engine/clk_core]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "no $clock_name arrival at $engine/clk_core" }
  lappend edges [expr {$arrival + $insertion}]
  lappend lines [format "  %-10s pin %.3f  edge %.3f" $engine $arrival [lindex $edges end]]
}
set engine_mean [expr {[tcl::mathop::+ {*}$edges] / [llength $edges]}]
lappend lines [format "  mean edge %.3f, register mean %.3f, difference %+.3f" $engine_mean $mean [expr {$engine_mean - $mean}]]

# WORST SETUP PATHS
# Launch is the late arrival at the launch register's clock pin, capture the early arrival at
# the capturing one, both less their edge's time. Skew is capture minus launch.
lappend lines "worst $path_count setup paths" [format "  %7s %7s %7s %7s  %s" slack launch capture skew "startpoint -> endpoint"]
# Everything is copied out of the path ends first, because the next query frees them.
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths {}
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
  set points [get_property $end points]
  set start_pin [[lindex $points 0] pin]
  lassign [split [[lindex $points 0] tag]] index scene side clock mark
  set pins [[$end path] pins]
  set capture_path [$end target_clk_path]
  set capture [expr {$capture_path eq "NULL" || [$end is_path_delay] ? {} : [$capture_path arrival] - [[$end target_clk_edge] time]}]
  lappend paths [list [$end slack] $start_pin [$end pin] $clock $mark $capture \
    [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]]
}
foreach path $paths {
  lassign $path slack start_pin end_pin clock mark capture clock_pin
  set launch -
  set skew -
  if {![$start_pin is_top_level_port] && $capture ne ""} {
    if {$clock_pin eq "" || ![get_property $clock_pin is_clock]} { error "no clock pin ahead of [get_full_name $start_pin]" }
    set transition [expr {$mark eq "^" ? "rise" : "fall"}]
    set edge [[sta::find_clock $clock] time $transition]
    set launch [expr {[get_property $clock_pin arrival_max_$transition] - $edge * 1e9}]
    set capture [expr {$capture * 1e9}]
    set skew [format %.3f [expr {$capture - $launch}]]
    set launch [format %.3f $launch]
    set capture [format %.3f $capture]
  } else {
    set capture -
  }
  lappend lines [format "  %+7.3f %7s %7s %7s  %s -> %s" [expr {$slack * 1e9}] $launch $capture $skew \
    [get_full_name $start_pin] [get_full_name $end_pin]]
}

# VERDICT
set verdict [expr {$spread <= $target && [llength $parasitic_faults] == 0 ? "PASS" : "FAIL"}]
if {[llength $parasitic_faults] > 0} {
  lappend lines "nets without full parasitics: [llength $parasitic_faults] ([lrange $parasitic_faults 0 4])"
}
lappend lines [format "clock skew %s: spread %.3f ns, target %.3f ns" $verdict $spread $target]
set report [join $lines "\n"]
puts $report
if {[info exists ::env(OUT)]} {
  set handle [open $::env(OUT) w]
  puts $handle $report
  close $handle
}
if {$verdict ne "PASS"} { exit 1 }
puts "clock skew done"
