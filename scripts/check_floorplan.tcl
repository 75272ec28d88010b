# TARGETS
set start_utilization 0.54
set utilization_tolerance 0.02
set macro_keepout_um 2.0
set sram_pin_keepout_um 10.0
set edge_tolerance_um 3.78
set engine_channel_um 50.0
set spine_um 310.08
set channel_rows 13
set aspect_range {1.38 1.42}
set chain_flops 600
set top_layer(yvec_engine) Metal5
set top_layer(yvec_top) TopMetal1
set pin_sides(yvec_engine) {* west}
set pin_sides(yvec_top) {
  s_axis_* west
  m_axis_* east
  ft_in_* south
  ft_out_* north
  ring_* north
  scan_* south
  test_mode south
  clk_core west
  rst_core_n west
  clk_ring north
  rst_ring_n north
  clk_ft south
  rst_ft_n south
}
set pin_layers(yvec_engine) {Metal3}
set pin_layers(yvec_top) {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chain_clocks(yvec_engine) {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core}
set chain_clocks(yvec_top) {24 clk_core 25 clk_core 26 clk_core 27 clk_ring 28 clk_ft}
set engine_chains 6
set port_strips {west 90.0 east 65.0}  ;# die-edge port buffer strips of the top, um

set failures 0
proc result {check passed detail} {
  if {!$passed} { incr ::failures }
  puts [format "%-14s %-12s %s" $check [expr {$passed ? "pass" : "FAIL"}] $detail]
}

# A check that stops on an error fails on its own line, and the others still run.
proc run_check {check body} {
  if {[catch {uplevel #0 $body} message]} {
    result $check 0 "cannot be checked: $message"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# READ
# A routed database can be given as FINAL_ODB or as PLACED_ODB. Its stage is told from the
# database itself, by the signal wires it holds.
if {[info exists ::env(FINAL_ODB)]} {
  set odb_file $::env(FINAL_ODB)
} elseif {[info exists ::env(PLACED_ODB)]} {
  set odb_file $::env(PLACED_ODB)
} else {
  set odb_file ""
}
if {![file readable $odb_file]} {
  puts "floorplan check: neither FINAL_ODB nor PLACED_ODB names a readable database"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set level [$block getName]
if {![info exists pin_sides($level)]} {
  puts "floorplan check: no targets for the block $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(FINAL_ODB)] && !$routed} {
  puts "floorplan check: FINAL_ODB names [file tail $odb_file], which holds no routing"
  exit 1
}
puts "floorplan check of $level ([file tail $odb_file], [expr {$routed ? "routed" : "placed"}])"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    lappend cells $inst
  }
}

# UTILIZATION
# Standard cells and macros over the core, as the floorplan sizes it. Buffers and delay cells
# are left out, because placement, repair and the clock tree add them later.
if {$level ne "yvec_engine"} {
  puts [format "%-14s %-12s %s" utilization "not checked" "the top has no start target"]
} elseif {$routed} {
  puts [format "%-14s %-12s %s" utilization "not checked" "the target holds at the start, and timing repair has resized cells since"]
} else {
  run_check utilization {
    set area 0.0
    set added 0.0
    foreach inst [concat $macros $cells] {
      set master [$inst getMaster]
      set inst_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set added [expr {$added + $inst_area}]
      } else {
        set area [expr {$area + $inst_area}]
      }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {$area / $core_area}]
    result utilization [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
      [format "%.1f%% of the core at the start, target %.0f%% within %.0f points (%.1f%% with buffers)" \
        [expr {100 * $utilization}] [expr {100 * $start_utilization}] [expr {100 * $utilization_tolerance}] \
        [expr {100 * ($area + $added) / $core_area}]]
  }
}

# KEEP-OUTS
# Every macro has rows cut (or a halo) at least macro_keepout_um away on every side, and no
# cell inside that ring. An SRAM also needs a blockage in front of its pin row.
run_check keep-outs {
  if {[llength $macros] == 0} { error "no macro in the block" }
  set misses {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set grow [expr {round(($macro_keepout_um - 0.01) * $dbu)}]
    set ring [odb::new_Rect [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    set halo [$macro getHalo]
    set halo_ok [expr {$halo ne "NULL" && [um [$halo xMin]] >= $macro_keepout_um && [um [$halo yMin]] >= $macro_keepout_um \
      && [um [$halo xMax]] >= $macro_keepout_um && [um [$halo yMax]] >= $macro_keepout_um}]
    if {!$halo_ok} {
      foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $ring]} {
          lappend misses "$name: row [$row getName] within $macro_keepout_um um"
          break
        }
      }
    }
    foreach inst $cells {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] $ring]} {
        lappend misses "$name: cell [$inst getName] within $macro_keepout_um um"
        break
      }
    }
    if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} { continue }

    # The pin row lies on the edge nearest to the signal pins' centre.
    set pin_y {}
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
      set pin_box [$iterm getBBox]
      lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    if {[llength $pin_y] == 0} { error "$name has no signal pins" }
    set centre [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
    set depth [expr {round($sram_pin_keepout_um * $dbu)}]
    if {$centre - [$box yMin] < [$box yMax] - $centre} {
      set strip [odb::new_Rect [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
      set strip [odb::new_Rect [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      if {[$blockage_box xMin] <= [$strip xMin] && [$blockage_box xMax] >= [$strip xMax] \
          && [$blockage_box yMin] <= [$strip yMin] && [$blockage_box yMax] >= [$strip yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend misses [format "%s: no blockage covers (%.1f %.1f)-(%.1f %.1f) in front of its pins" $name \
        [um [$strip xMin]] [um [$strip yMin]] [um [$strip xMax]] [um [$strip yMax]]]
    }
  }
  result keep-outs [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join $misses "; "] : "[llength $macros] macros clear by $macro_keepout_um um"}]
}

# MACROS
# Engine: RAM A in R0 against the north edge, RAM B in MX against the south edge, both against
# the east edge. Top: engines in R0 east of the die's centre line and in MY west of it.
proc near {a b} {
  return [expr {abs([um $a] - [um $b]) <= $::edge_tolerance_um}]
}

if {$level eq "yvec_engine"} {
  run_check macros {
    set misses {}
    set found {}
    foreach macro $macros {
      set name [$macro getName]
      set box [$macro getBBox]
      set orient [$macro getOrient]
      if {[string match *u_ram_a* $name]} {
        lappend found A
        if {$orient ne "R0"} { lappend misses "RAM A is $orient" }
        if {![near [$box yMax] [$core yMax]]} { lappend misses "RAM A is not at the north edge" }
      } elseif {[string match *u_ram_b* $name]} {
        lappend found B
        if {$orient ne "MX"} { lappend misses "RAM B is $orient" }
        if {![near [$box yMin] [$core yMin]]} { lappend misses "RAM B is not at the south edge" }
      } else {
        lappend misses "unexpected macro $name"
        continue
      }
      if {![near [$box xMax] [$core xMax]]} { lappend misses "$name is not at the east edge" }
    }
    if {[lsort $found] ne {A B}} { lappend misses "expected RAM A and RAM B, found [llength $found] SRAMs" }
    result macros [expr {[llength $misses] == 0}] \
      [expr {[llength $misses] ? [join $misses "; "] : "RAM A R0 north, RAM B MX south, both east"}]
  }
} else {
  run_check macros {
    set misses {}
    set columns {east {} west {}}
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach macro $macros {
      set name [$macro getName]
      if {[[$macro getMaster] getName] ne "yvec_engine"} {
        lappend misses "unexpected macro $name"
        continue
      }
      set box [$macro getBBox]
      set side [expr {([$box xMin] + [$box xMax]) / 2 > $centre ? "east" : "west"}]
      set wanted [expr {$side eq "east" ? "R0" : "MY"}]
      if {[$macro getOrient] ne $wanted} { lappend misses "$name ($side) is [$macro getOrient]" }
      dict lappend columns $side $macro
    }
    foreach side {east west} {
      set count [llength [dict get $columns $side]]
      if {$count != 2} { lappend misses "$count engines on the $side side" }
    }
    result macros [expr {[llength $misses] == 0}] \
      [expr {[llength $misses] ? [join $misses "; "] : "engines R0 east and MY west"}]
  }

  run_check channels {
    set misses {}
    set gaps {}
    foreach side {east west} {
      set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [dict get $columns $side]]
      if {[llength $column] != 2} { error "the $side column does not hold two engines" }
      set lower [[lindex $column 0] getBBox]
      set upper [[lindex $column 1] getBBox]
      set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
      lappend gaps [format "%s %.1f um" $side $gap]
      if {$gap > $engine_channel_um || $gap < 0} { lappend misses [format "%s channel %.1f um" $side $gap] }
    }
    result channels [expr {[llength $misses] == 0}] \
      [expr {[llength $misses] ? [join $misses "; "] : "[join $gaps ", "], at most $engine_channel_um um"}]
  }
}

# OUTLINE
# The top stands two engines and a channel tall and two engines and the spine wide. At the
# engine the check works out that outline from the engine's own, so CI holds the ratio before
# the top is built.
run_check outline {
  set width [um [expr {[$die xMax] - [$die xMin]}]]
  set height [um [expr {[$die yMax] - [$die yMin]}]]
  if {$level eq "yvec_engine"} {
    set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set width [expr {2 * $width + $spine_um}]
    set height [expr {2 * $height + $channel_rows * $row}]
  }
  set ratio [expr {$height / $width}]
  lassign $aspect_range low high
  result outline [expr {$ratio >= $low && $ratio <= $high}] \
    [format "top %.2f x %.2f um, %.3f:1 (%.2f to %.2f)" $width $height $ratio $low $high]
}

# PINS
run_check pins {
  set misses {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set side ""
    foreach {pattern wanted} $pin_sides($level) {
      if {[string match $pattern $name]} {
        set side $wanted
        break
      }
    }
    if {$side eq ""} {
      lappend misses "$name has no target side"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { continue }
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      lappend misses "$name is not placed"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set distance [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
      if {$edge ne $side || [um [dict get $distance $edge]] > 1.0} {
        lappend misses "$name on $edge, wanted $side"
      }
      if {$layer ni $pin_layers($level)} { lappend misses "$name on $layer" }
    }
    incr checked
  }
  set shown [lrange $misses 0 9]
  if {[llength $misses] > 10} { lappend shown "[expr {[llength $misses] - 10}] more" }
  result pins [expr {[llength $misses] == 0 && $checked > 0}] \
    [expr {[llength $misses] ? [join $shown "; "] : "$checked signal pins on their edges and layers"}]
}

# ROUTING LAYERS
# The flow's set_routing_layers is kept in the database. No signal pin may lie above the top
# layer either.
run_check layers {
  set top [$tech findLayer $top_layer($level)]
  if {$top eq "NULL"} { error "no layer $top_layer($level)" }
  set misses {}
  set signal_max [$block getMaxRoutingLayer]
  set clock_max [$block getMaxLayerForClock]
  if {$signal_max <= 0} { error "the database holds no routing layer setting" }
  set signal_name [[$tech findRoutingLayer $signal_max] getName]
  if {$signal_max > [$top getRoutingLevel]} { lappend misses "signals up to $signal_name" }
  if {$clock_max > [$top getRoutingLevel]} {
    lappend misses "clocks up to [[$tech findRoutingLayer $clock_max] getName]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
          lappend misses "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  result layers [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 9] "; "] : "signals up to $signal_name, limit $top_layer($level)"}]
}

# SCAN
# A chain is followed from its scan_in port through buffers and scan flops (into SCD, out of
# their outputs) to a scan_out port. Buffers, inverters and delay cells have one input and one
# output. The clock of each flop is followed back through such cells and clock gates to a port.
# A chain must not end on a synchronizer's first stage, whose output may feed only the second.
proc pass_through {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    switch [$iterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { if {$output ne ""} { return "" } else { set output $iterm } }
    }
  }
  return [expr {$inputs == 1 ? $output : ""}]
}

proc scan_loads {net} {
  set flops {}
  set ports {}
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} { continue }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend pins "[$inst getName]/$pin"
      } elseif {$pin eq "SCD"} {
        lappend flops $inst
      } elseif {[set output [pass_through $inst]] ne ""} {
        lappend nets [$output getNet]
      }
    }
  }
  return [list $flops $ports $pins]
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set gate_clock [$driver findITerm CLK]
    if {[$driver findITerm GCLK] ne "NULL" && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[pass_through $driver] ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} { set net [$iterm getNet] }
      }
    } else {
      return ""
    }
  }
  return ""
}

proc bterm_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

run_check scan {
  set stitched 0
  dict for {bit clock} $chain_clocks($level) {
    if {[llength [lindex [scan_loads [bterm_net "scan_in\[$bit\]"]] 0]]} { set stitched 1 }
  }
  if {!$stitched} {
    puts [format "%-14s %-12s %s" scan "not checked" "chains are not stitched yet"]
  } else {
    set misses {}
    set lengths {}
    dict for {bit clock} $chain_clocks($level) {
      set visited [dict create]
      set roots {}
      lassign [scan_loads [bterm_net "scan_in\[$bit\]"]] flops ports pins
      while {[llength $flops] == 1 && [llength $ports] == 0} {
        set flop [lindex $flops 0]
        if {[dict exists $visited $flop]} {
          lappend misses "chain $bit loops at [$flop getName]"
          break
        }
        dict set visited $flop 1
        set roots [lsort -unique [concat $roots [list [clock_root $flop]]]]
        set flops {}
        set ports {}
        foreach iterm [$flop getITerms] {
          if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} { continue }
          lassign [scan_loads [$iterm getNet]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
      set length [dict size $visited]
      lappend lengths $length
      if {$length > 0 && [string match *stage1* [[lindex [dict keys $visited] end] getName]]} {
        lappend misses "chain $bit ends on the synchronizer stage [[lindex [dict keys $visited] end] getName]"
      }
      if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$bit\]" || [llength $flops] > 0} {
        set end [expr {[llength $flops] > 1 ? "a fork" : [llength $ports] ? [join $ports ", "] : "no scan_out port"}]
        lappend misses "chain $bit ends at $end after $length flops"
      }
      if {$length == 0 || $length > $chain_flops} { lappend misses "chain $bit has $length flops" }
      if {$length > 0 && $roots ne [list $clock]} {
        lappend misses "chain $bit is clocked by [join $roots ", "], wanted $clock"
      }
    }
    result scan [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join $misses "; "] : \
      "[dict size $chain_clocks($level)] chains of [join $lengths /] flops, at most $chain_flops, one clock each"}]
  }
}

# The engines' chains pass through the top untouched: scan_in[6e+k] reaches pin scan_in[k] of
# engine e, and its scan_out[k] reaches scan_out[6e+k].
if {$level eq "yvec_top"} {
  run_check engine-scan {
    set misses {}
    for {set bit 0} {$bit < 4 * $engine_chains} {incr bit} {
      set engine [expr {$bit / $engine_chains}]
      set chain [expr {$bit % $engine_chains}]
      set inst [$block findInst u_engine$engine]
      if {$inst eq "NULL"} { error "no instance u_engine$engine" }
      set pins [lindex [scan_loads [bterm_net "scan_in\[$bit\]"]] 2]
      if {$pins ne [list "u_engine$engine/scan_in\[$chain\]"]} { lappend misses "scan_in\[$bit\] reaches {$pins}" }
      set ports [lindex [scan_loads [[$inst findITerm "scan_out\[$chain\]"] getNet]] 1]
      if {$ports ne [list "scan_out\[$bit\]"]} { lappend misses "u_engine$engine/scan_out\[$chain\] reaches {$ports}" }
    }
    result engine-scan [expr {[llength $misses] == 0}] \
      [expr {[llength $misses] ? [join [lrange $misses 0 9] "; "] : "[expr {4 * $engine_chains}] engine chains joined to their ports"}]
  }
}

# SPARE CELLS
# A spare that is wired otherwise than the plan's unused state is used by an ECO. That fails
# unless the file named by ECO_SPARES lists the instance.
set spare_plan [file normalize [file join [file dirname [info script]] .. flow spare_plan.tcl]]

proc connections {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "open" }
  set others {}
  foreach bterm [$net getBTerms] { lappend others "port [$bterm getName]" }
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other getSigType] ni {POWER GROUND}} {
      lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  if {[llength $others] > 3} { set others [concat [lrange $others 0 2] [list "[expr {[llength $others] - 3}] more"]] }
  return "on [$net getName] ([expr {[llength $others] ? [join $others ", "] : "nothing else"}])"
}

proc is_open {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 1 }
  if {[llength [$net getBTerms]]} { return 0 }
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other getSigType] ni {POWER GROUND}} { return 0 }
  }
  return 1
}

proc tied_in_group {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other getIoType] in {OUTPUT INOUT}} { lappend drivers [$other getInst] }
  }
  if {[llength $drivers] != 1} { return 0 }
  set driver [lindex $drivers 0]
  return [expr {[regexp "^${group}_tie\[0-9\]+\$" [$driver getName]] && [[$driver getMaster] getName] eq "sg13g2_tielo"}]
}

proc driven_by_logic {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT" && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc contains {box x y} {
  return [expr {[um [$box xMin]] <= $x && $x <= [um [$box xMax]] && [um [$box yMin]] <= $y && $y <= [um [$box yMax]]}]
}

run_check spare-groups {
  source $spare_plan
  set spare_reach $spare_reach_um($level)
  set roles [dict create {*}$spare_group]
  set groups [dict create]
  set misses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} { continue }
    if {![regexp "^${spare_prefix}g(\[0-9\]+)_(.+)\$" $name - number role]} {
      lappend misses "$name is not a spare name"
      continue
    }
    set master [[$inst getMaster] getName]
    set group ${spare_prefix}g$number
    if {[regexp {^tie[0-9]+$} $role]} {
      if {$master ne "sg13g2_tielo"} { lappend misses "$name is $master" }
      dict lappend groups $group ties $inst
    } elseif {![dict exists $roles $role]} {
      lappend misses "$name has no role in the plan"
    } elseif {$master ne [dict get $roles $role]} {
      lappend misses "$name is $master, planned [dict get $roles $role]"
    } elseif {![$inst isPlaced]} {
      lappend misses "$name is not placed"
    } else {
      dict set groups $group cells $role $inst
    }
  }

  # Complete groups and their centres
  set numbers {}
  set complete {}
  set centres {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    lappend numbers [scan [string range $group [string length ${spare_prefix}g] end] %d]
    set cells [expr {[dict exists $groups $group cells] ? [dict get $groups $group cells] : {}}]
    set absent {}
    foreach role [dict keys $roles] {
      if {![dict exists $cells $role]} { lappend absent $role }
    }
    if {[llength $absent]} {
      lappend misses "$group lacks [join $absent ", "]"
      continue
    }
    set x 0.0
    set y 0.0
    dict for {role inst} $cells {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend complete $group
    lappend centres [um [expr {$x / [dict size $cells]}]] [um [expr {$y / [dict size $cells]}]]
  }

  # The flow numbers its groups from g01 and records the count on the block, so a lost group
  # is seen here even where its neighbours still cover its cells.
  set numbers [lsort -integer -unique $numbers]
  set gaps {}
  set planned [odb::dbIntProperty_find $block spare_groups]
  if {$planned == "NULL"} {
    lappend misses "the block records no spare group count"
    set planned_count [expr {[llength $numbers] ? [lindex $numbers end] : 0}]
  } else {
    set planned_count [$planned getValue]
  }
  for {set number 1} {$number <= $planned_count} {incr number} {
    if {$number ni $numbers} { lappend gaps [format "g%02d" $number] }
  }
  foreach number $numbers {
    if {$number < 1 || $number > $planned_count} { lappend misses [format "group g%02d is outside the recorded count %d" $number $planned_count] }
  }
  if {[llength $gaps]} { lappend misses "no group [join $gaps ", "]" }
  if {[llength $complete] == 0} { lappend misses "no complete group of $spare_prefix cells" }

  # Grid points
  # The grid's origin is taken from the groups, as the one that puts most of them within their
  # stand-off of a point. Every point on a free row must then have a group within half a pitch,
  # which finds a lost group that its neighbours' reach would hide.
  set pitch $spare_pitch_um($level)
  set standoff [expr {$spare_reach - $pitch}]
  set origin {}
  set best -1
  foreach {x y} $centres {
    set candidate [list [expr {fmod($x, $pitch)}] [expr {fmod($y, $pitch)}]]
    set count 0
    foreach {other_x other_y} $centres {
      set dx [expr {abs(fmod($other_x - [lindex $candidate 0] + 1.5 * $pitch, $pitch) - 0.5 * $pitch)}]
      set dy [expr {abs(fmod($other_y - [lindex $candidate 1] + 1.5 * $pitch, $pitch) - 0.5 * $pitch)}]
      if {$dx + $dy <= $standoff} { incr count }
    }
    if {$count > $best} {
      set best $count
      set origin $candidate
    }
  }
  set row_boxes [lmap row [$block getRows] { $row getBBox }]
  set macro_boxes [lmap macro $macros { $macro getBBox }]
  set points 0
  set empty {}
  if {[llength $origin]} {
    lassign $origin origin_x origin_y
    set west_limit [expr {$level eq "yvec_top" ? [um [$die xMin]] + [dict get $port_strips west] : [um [$core xMin]]}]
    set east_limit [expr {$level eq "yvec_top" ? [um [$die xMax]] - [dict get $port_strips east] : [um [$core xMax]]}]
    for {set y $origin_y} {$y < [um [$core yMax]]} {set y [expr {$y + $pitch}]} {
      for {set x $origin_x} {$x < $east_limit} {set x [expr {$x + $pitch}]} {
        if {$x < $west_limit || $y < [um [$core yMin]]} { continue }
        set free 0
        foreach box $row_boxes { if {[contains $box $x $y]} { set free 1; break } }
        foreach box $macro_boxes { if {[contains $box $x $y]} { set free 0 } }
        if {!$free} { continue }
        incr points
        set found 0
        foreach {group_x group_y} $centres {
          if {abs($x - $group_x) + abs($y - $group_y) <= $pitch / 2.0} { set found 1; break }
        }
        if {!$found} { lappend empty [format "(%.0f %.0f)" $x $y] }
      }
    }
  }
  if {[llength $empty]} { lappend misses "no group near grid point [join $empty ", "]" }

  set diodes [expr {[llength $complete] * [llength [lsearch -all [dict values $roles] sg13g2_antennanp]]}]
  set shown [lrange $misses 0 9]
  if {[llength $misses] > 10} { lappend shown "[expr {[llength $misses] - 10}] more" }
  result spare-groups [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join $shown "; "] : \
    [format "%d complete groups of %d cells, %d antenna diodes, %d grid points of %.0f um held" \
      [llength $complete] [dict size $roles] $diodes $points $pitch]}]
}

run_check spare-use {
  if {![info exists groups] || [dict size $groups] == 0} { error "no spare group to check" }
  set listed {}
  if {[info exists ::env(ECO_SPARES)]} {
    set file [open $::env(ECO_SPARES)]
    foreach line [split [read $file] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line]} { lappend listed $line }
    }
    close $file
  }
  set misses {}
  set used {}
  set unused 0
  dict for {group content} $groups {
    if {![dict exists $content cells]} { continue }
    dict for {role inst} [dict get $content cells] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set changes {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set pin [[$iterm getMTerm] getName]
        if {$master eq "sg13g2_antennanp" || [$iterm getIoType] eq "OUTPUT"} {
          set held [is_open $iterm]
        } elseif {$pin in {CLK RESET_B}} {
          if {$pin eq "CLK" && [clock_root $inst] eq ""} {
            lappend misses "$name/CLK reaches no clock port, [connections $iterm]"
          }
          if {$pin eq "RESET_B" && ![driven_by_logic $iterm]} {
            lappend misses "$name/RESET_B has no reset driver, [connections $iterm]"
          }
          continue
        } else {
          set held [tied_in_group $iterm $group]
        }
        if {!$held} { lappend changes "$pin [connections $iterm]" }
      }
      if {[llength $changes] == 0} {
        incr unused
        if {$name in $listed} { lappend misses "$name is listed as used but is held unused" }
        continue
      }
      set entry "$name used by an ECO: [join $changes "; "]"
      if {$name in $listed} {
        lappend used $entry
      } else {
        lappend misses "$entry, not listed"
      }
    }
  }
  foreach name $listed {
    if {[$block findInst $name] eq "NULL" || ![string match ${spare_prefix}* $name]} { lappend misses "listed $name is no spare here" }
  }
  foreach entry $used { puts [format "%-14s %-12s %s" spare-use listed $entry] }
  set shown [lrange $misses 0 9]
  if {[llength $misses] > 10} { lappend shown "[expr {[llength $misses] - 10}] more" }
  result spare-use [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join $shown "; "] : \
    "$unused spares tied and open, [llength $used] used by a listed ECO"}]
}

# Cells are measured from their centres. Fill, decap, tie and diode cells are left out, and
# at the top so are the die-edge port buffer strips, whose rows have no room for a group.
run_check spare-reach {
  if {![info exists centres] || [llength $centres] == 0} { error "no complete spare group" }
  set west_strip [expr {[$die xMin] + round([dict get $port_strips west] * $dbu)}]
  set east_strip [expr {[$die xMax] - round([dict get $port_strips east] * $dbu)}]
  set measured 0
  set stripped 0
  set beyond 0
  set worst -1.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match ${spare_prefix}* [$inst getName]]} { continue }
    if {[$master getType] ni {CORE CORE_FEEDTHRU}} { continue }
    if {[regexp {^sg13g2_(fill|decap|tie|antenna)} [$master getName]]} { continue }
    set box [$inst getBBox]
    if {$level eq "yvec_top" && ([$box xMax] <= $west_strip || [$box xMin] >= $east_strip)} {
      incr stripped
      continue
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set nearest Inf
    foreach {group_x group_y} $centres {
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    incr measured
    if {$nearest > $spare_reach} { incr beyond }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [format "%s at (%.1f %.1f)" [$inst getName] $x $y]
    }
  }
  if {$measured == 0} { error "no standard cell to measure" }
  set strip_note [expr {$level eq "yvec_top" ? ", $stripped in the port buffer strips left out" : ""}]
  result spare-reach [expr {$beyond == 0}] [format "%d of %d cells beyond %.0f um, farthest %.1f um (%s)%s" \
    $beyond $measured $spare_reach $worst $worst_cell $strip_note]
}

if {$failures} {
  puts "floorplan check: FAILED ($failures of the checks above)"
  exit 1
}
puts "floorplan check: every check passed"
