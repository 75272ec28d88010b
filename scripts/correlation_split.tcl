source $::env(FLOW_DIR)/common.tcl
set task $::env(TASK)
set work $::env(WORK)

# READ
# Both sessions time in the global-route stage's own scenes and constraints, so that only the
# parasitics differ between them.
if {$::env(LEVEL) eq "yvec_engine"} {
  read_views
  read_corners
} else {
  read_views [list $::env(ENGINE_LEF)]
  read_corners [dict create slow $::env(ENGINE_LIB_SLOW) fast $::env(ENGINE_LIB_FAST)]
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_setup

# PARASITICS
if {$task eq "global"} {
  estimate_parasitics -global_routing -spef_file $work/estimate.spef
} elseif {$task eq "extracted"} {
  read_spef -corner slow $::env(SLOW_SPEF)
  read_spef -corner fast $::env(FAST_SPEF)
} else {
  error "TASK must be global or extracted"
}

# PATHS
# Each endpoint gets its own worst path. With a through list from the other session, the same
# path is timed again here, so that the two can be compared stage by stage.
proc path_json {arguments} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -format json -fields {capacitance slew} {*}$arguments
  return [sta::redirect_string_end]
}

set nets [dict create]
proc note_nets {text} {
  foreach {match name} [regexp -all -inline {"net": "((?:[^"\\]|\\.)*)"} $text] {
    dict set ::nets [subst -nocommands -novariables $name] 1
  }
}

proc pin_exists {name} {
  return [expr {[get_pins -quiet $name] ne "" || [get_ports -quiet $name] ne ""}]
}
set later_pins 0

set output [open $work/paths.txt w]
set handle [open $::env(ENDPOINT_LIST)]
foreach pin [split [string trim [read $handle]] "\n"] {
  set pin [lindex $pin 0]
  set text [path_json [list -to $pin]]
  note_nets $text
  puts $output "PATH own $pin\n$text\nEND"
}
close $handle
if {[info exists ::env(THROUGH_LIST)] && [file exists $::env(THROUGH_LIST)]} {
  set handle [open $::env(THROUGH_LIST)]
  foreach line [split [string trim [read $handle]] "\n"] {
    set words [split $line "\t"]
    set pin [lindex $words 0]
    # Cells added after global route (the top's clock stage) are not in this database. A path
    # that starts at one is left unsplit, and a pin of one is left out of the throughs.
    if {![pin_exists [lindex $words 1]]} { continue }
    set arguments [list -from [lindex $words 1] -to $pin]
    foreach through [lrange $words 2 end] {
      if {[pin_exists $through]} { lappend arguments -through $through } else { incr ::later_pins }
    }
    set text [path_json $arguments]
    note_nets $text
    puts $output "PATH forced $pin\n$text\nEND"
  }
  close $handle
  puts "pins added after global route, left out of the throughs: $later_pins"
}
close $output

# NETS ON THE PATHS
# Pins, the gcells that hold them and the leg from each pin to its gcell centre, which is how
# the estimator joins a pin to the global route. The gcell grid is the global router's.
proc gcell_index {lines value} {
  set index [expr {[lsearch -sorted -integer -bisect $lines $value]}]
  return [expr {max($index, 0)}]
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
puts "gcell size [expr {$step_x / double($dbu)}] x [expr {$step_y / double($dbu)}] um, [llength $grid_x] x [llength $grid_y]"

proc routed_length {net} {
  set decoder [odb::dbWireDecoder]
  set length 0
  set previous ""
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$previous ne ""} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
  }
  return [expr {$length / double($::dbu)}]
}

set output [open $work/nets.tsv w]
puts $output "net\tpins\tgcells\tspan_x\tspan_y\tleg_um\tleg_max_um\tlength_um"
set names [dict keys $nets]
foreach name $names {
  set net [$block findNet $name]
  # Names from hierarchy keep their escaped brackets in the database.
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} {
    puts $output "$name\tmissing"
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set cells [dict create]
  set legs 0.0
  set leg_max 0.0
  set columns {}
  set rows {}
  foreach point $points {
    lassign $point x y
    set column [gcell_index $grid_x $x]
    set row [gcell_index $grid_y $y]
    dict set cells "$column $row" 1
    lappend columns $column
    lappend rows $row
    set centre_x [expr {[lindex $grid_x $column] + $step_x / 2}]
    set centre_y [expr {[lindex $grid_y $row] + $step_y / 2}]
    set leg [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
    set legs [expr {$legs + $leg}]
    set leg_max [expr {max($leg_max, $leg)}]
  }
  set span_x [expr {[llength $columns] ? [tcl::mathfunc::max {*}$columns] - [tcl::mathfunc::min {*}$columns] + 1 : 0}]
  set span_y [expr {[llength $rows] ? [tcl::mathfunc::max {*}$rows] - [tcl::mathfunc::min {*}$rows] + 1 : 0}]

  # Routed length, from the global route here and from the wires of the final database there.
  set length ""
  if {$task eq "global"} {
    tee -quiet -variable text [list report_wire_length -net $name -global_route]
    regexp {wire length: ([\d.]+)um} $text -> length
  } elseif {[$net getWire] ne "NULL"} {
    set length [format %.2f [routed_length $net]]
  }
  puts $output [join [list $name [llength $points] [dict size $cells] $span_x $span_y \
    [format %.2f $legs] [format %.2f $leg_max] $length] "\t"]
}
close $output
puts "$task done"
