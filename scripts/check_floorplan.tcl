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
if {![info exists ::env(PLACED_ODB)] || ![file readable $::env(PLACED_ODB)]} {
  puts "floorplan check: PLACED_ODB names no readable database"
  exit 1
}
read_db $::env(PLACED_ODB)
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
puts "floorplan check of $level ([file tail $::env(PLACED_ODB)])"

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

if {$failures} {
  puts "floorplan check: FAILED ($failures of the checks above)"
  exit 1
}
puts "floorplan check: every check passed"
