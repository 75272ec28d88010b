source $::env(FLOW_DIR)/common.tcl

read_views [split $::env(EXTRA_LEFS)]
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal2-$::env(TOP_LAYER)
set diode_master [[ord::get_db] findMaster $cells_antenna]
set dbu [$block getDbUnitsPerMicron]

# GATES THAT THE STRICT DECK MARKS
# A marked gate has no diffusion joined below the layer at which it fails: its driver joins
# the net only over a higher metal. The input behind the gate is the one of its instance whose
# net has wire above that layer. Pins of a hardened block or an SRAM count only where they lie
# within 3 um of the gate along the pin edge.
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set net_layers [dict create]
set handle [open $::env(NET_LAYERS)]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set net_layers [lindex $line 0] [lrange $line 1 end]
}
close $handle
proc wire_layers {net} {
  set name [string map {\\ {}} [$net getName]]
  foreach key [list [$net getName] $name] {
    if {[dict exists $::net_layers $key]} { return [dict get $::net_layers $key] }
  }
  return {}
}

proc marked_nets {x y step} {
  global block layer_order dbu
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set step_index [lsearch -exact $layer_order [regsub {^Via(\d)$} $step {Metal\1}]]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$point_x < [$box xMin] || $point_x > [$box xMax] || $point_y < [$box yMin] || $point_y > [$box yMax]} { continue }
    if {[[$inst getMaster] getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} { continue }
    if {[[$inst getMaster] getName] in $::env(SKIP_MASTERS)} { return skip }
    set macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      if {$macro} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found || abs($pin_x - $point_x) > 3 * $dbu} { continue }
      }
      foreach layer [wire_layers $net] {
        if {[lsearch -exact $layer_order $layer] > $step_index} { lappend nets [list $net $iterm]; break }
      }
    }
  }
  return $nets
}

# The nearest free run of sites in the rows within 40 um of the pin, clear of cells and of
# placement blockages.
proc free_site {x y} {
  global block diode_master
  set width [$diode_master getWidth]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {abs([$box yMin] - $y) > 60000 || abs([$box xMin] - $x) > 100000} { continue }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > 40000} { continue }
    set spans {}
    foreach obstacle $obstacles {
      lassign $obstacle x_low y_low x_high y_high
      if {$y_low < [$box yMax] && $y_high > [$box yMin]} { lappend spans [list $x_low $x_high] }
    }
    for {set step -80} {$step <= 80} {incr step} {
      set spot_x [expr {[$box xMin] + (($x - [$box xMin]) / $site + $step) * $site}]
      if {$spot_x < [$box xMin] || $spot_x + $width > [$box xMax]} { continue }
      set free 1
      foreach span $spans {
        if {$spot_x < [lindex $span 1] && $spot_x + $width > [lindex $span 0]} { set free 0; break }
      }
      if {!$free} { continue }
      set distance [expr {abs($spot_x - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $spot_x [$box yMin] [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# DIODES
set handle [open $::env(GATES)]
set gates [split [string trim [read $handle]] "\n"]
close $handle
# Gates inside a hardened block are the block's own, and its flow repairs them.
set touched {}
set count 0
set skipped 0
foreach gate $gates {
  if {$gate eq ""} { continue }
  lassign $gate x y step
  set found [marked_nets $x $y $step]
  if {$found eq "skip"} {
    incr skipped
    continue
  }
  if {[llength $found] == 0} { error "no input net with wire above $step behind the gate at $x $y" }
  foreach entry $found {
    lassign $entry net iterm
    if {[lsearch -exact $touched [$net getName]] >= 0} { continue }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set spot [free_site $pin_x $pin_y]
    if {$spot eq ""} { error "no free site for a diode beside [[$iterm getInst] getName]" }
    lassign $spot spot_x spot_y orient
    incr count
    set diode [odb::dbInst_create $block $diode_master antenna_gate_diode_$count]
    $diode setOrient $orient
    $diode setLocation $spot_x $spot_y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched [$net getName]
    puts "diode [$diode getName] at [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}] on [$net getName] ($step at $x $y)"
  }
}
# GATES INSIDE THE ENGINES
# A marked gate inside an engine sits on one of its pin nets, with the engine's own diode
# joined above the top's wire. The top's wire can reach any engine pin of that net first, so
# every engine input on the net gets a diode of the top's beside it, not only the marked one.
set engine_pins 0
set protected_pins {}
if {[info exists ::env(ENGINE_PINS)] && [file exists $::env(ENGINE_PINS)]} {
  set handle [open $::env(ENGINE_PINS)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    if {$line eq ""} { continue }
    lassign $line engine pin step
    set marked [[$block findInst $engine] findITerm $pin]
    if {$marked eq "NULL"} { error "no pin $pin on $engine" }
    set net [$marked getNet]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getIoType] ne "INPUT"} { continue }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $protected_pins $name] >= 0} { continue }
      lassign [$iterm getAvgXY] ok pin_x pin_y
      set spot [free_site $pin_x $pin_y]
      if {$spot eq ""} { error "no free site for a diode beside $name" }
      lassign $spot spot_x spot_y orient
      incr count
      incr engine_pins
      set diode [odb::dbInst_create $block $diode_master antenna_gate_diode_$count]
      $diode setOrient $orient
      $diode setLocation $spot_x $spot_y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend protected_pins $name
      puts "diode [$diode getName] at [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}] on [$net getName] ($name, marked $engine/$pin $step)"
    }
  }
}
global_connect
check_placement -verbose

# ROUTE
set markers 0
if {$count > 0} {
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $level_dir/reports/antenna_eco_drc.rpt -verbose 1
  set category [$block findMarkerCategory DRC]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}
set violations [check_antennas -report_file $level_dir/reports/antenna_eco.rpt]

set file [open $level_dir/reports/antenna_eco.txt w]
puts $file "marked_gates [llength $gates]"
puts $file "gates_inside_blocks $skipped"
puts $file "diodes_at_engine_pins $engine_pins"
puts $file "diodes $count"
puts $file "nets [join $touched { }]"
puts $file "router_drc_markers $markers"
puts $file "antenna_nets $violations"
close $file
puts [exec cat $level_dir/reports/antenna_eco.txt]
if {$markers > 0} { error "the antenna ECO route left $markers DRC markers" }
if {$violations > 0} { error "the antenna ECO left $violations nets with antenna violations" }

finish_stage antenna_eco $::env(OUTPUT_ODB) [concat [list $cells_antenna] $::env(EXTRA_MASTERS)]
