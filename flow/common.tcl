set_thread_count $::env(THREADS)
source $::env(TECH_DIR)/views.tcl
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/cells.tcl
set level_dir $::env(LEVEL_DIR)

# REPAIR LIMITS
# sg13g2_buf_1 reaches the 0.75 ns transition limit at the slow corner on about 500 um of the
# densest signal wiring, so longer wires are split (specification, Electrical limits).
set max_wire_length 450
file mkdir $level_dir/reports

proc read_views {{extra_lefs {}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach lef $extra_lefs { read_lef $lef }
}

# Both corners stay loaded from the floorplan on, so every repair sees hold at the fast
# corner and setup at the slow one.
proc read_corners {{extra_libs {}}} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $::cell_lib($corner)
    read_liberty -corner $corner $::sram_lib($corner)
    if {[dict exists $extra_libs $corner]} {
      foreach lib [dict get $extra_libs $corner] { read_liberty -corner $corner $lib }
    }
  }
}

proc set_timing_setup {} {
  source $::env(TECH_DIR)/rc_[[ord::get_db_block] getName].tcl
  set_dont_use $::cells_dont_use
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
}

proc connect_supplies {} {
  foreach pattern {^VDD$ {^VDD!$} {^VDDARRAY!$}} {
    add_global_connection -net VDD -pin_pattern $pattern -power
  }
  foreach pattern {^VSS$ {^VSS!$}} {
    add_global_connection -net VSS -pin_pattern $pattern -ground
  }
  global_connect
}

# Stage checks. Each stops the stage with an error, so the stage's end marker is never printed.
proc check_supplies {} {
  global_connect
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type != "POWER" && $type != "GROUND"} { continue }
      if {[$iterm getNet] == "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    puts "unconnected supply pins: [llength $open_pins]"
    puts [join [lrange $open_pins 0 19] "\n"]
    error "supply pins left unconnected"
  }
  puts "supply check: every supply pin is connected"
}

proc check_masters {{extra_masters {}}} {
  set allowed [concat $::cells_logic $::cells_clock_gates $::cells_fill $::cells_decap \
    $::cells_antenna $::sram_master $extra_masters]
  set bad {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $allowed $master] < 0} { lappend bad "[$inst getName] ($master)" }
  }
  if {[llength $bad] > 0} {
    puts [join [lrange $bad 0 19] "\n"]
    error "[llength $bad] instances use masters outside the cell lists"
  }
  puts "master check: every instance uses a listed master"
}

proc finish_stage {stage odb {extra_masters {}}} {
  check_supplies
  check_masters $extra_masters
  write_db $odb
  puts "FLOW-DONE $stage"
}

# A macro must lie inside the core on the manufacturing grid, overlap no other macro and use an
# orientation that keeps its supply pins upright (R0, MX, MY, R180).
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend faults "$name is not placed" }
    if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} { lappend faults "$name has orientation [$inst getOrient]" }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} { lappend faults "$name is off the manufacturing grid" }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other == $inst || [$other getName] < $name} { continue }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "illegal macro placement"
  }
  puts "macro check: [llength $macros] macros placed legally"
}

# Endpoints that may stay unconstrained are named one by one, each with the reason at the call.
proc check_constraints {{allowed {}}} {
  set report $::level_dir/reports/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set faults {}
  set heading ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> heading]} { continue }
    if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
    if {[string match "*unconstrained endpoints*" $heading] && [lsearch -exact $allowed $name] >= 0} { continue }
    lappend faults "$heading: $name"
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 29] "\n"]
    error "timing constraints are incomplete: [llength $faults] items (check_setup)"
  }
  puts "constraint check: every endpoint is constrained ([llength $allowed] named exceptions)"
}

# ANTENNA PROTECTION AT THE INPUT PINS
# Each input pin, clocks included, gets an sg13g2_antennanp on its own net, so that whatever a
# parent routes onto the pin is discharged within the level. The diode stands beside the pin's
# load, usually its port buffer. Nets that already carry a diode are left alone, so the same
# pass tops up after repair. Placement alone does not keep the diode below the pin's layer:
# legalization moves it tens of microns in the crowded pin strip, and the global router then
# takes the branch over Metal4 or Metal5, so fold_pin_net_guides follows global routing.
proc net_has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == $::cells_antenna} { return 1 }
  }
  return 0
}

proc protect_input_pins {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::cells_antenna]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getIoType] != "INPUT" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[net_has_diode $net]} { continue }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] isBlock]} { continue }
      lassign [[$iterm getInst] getLocation] x y
      break
    }
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    set name "pin_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    while {[$block findInst $name] != "NULL"} { append name _r }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  return $count
}

# PIN NET GUIDES
# Every guide of an input pin's net above the pin's lowest layer moves down to that layer or the
# one below, keeping its direction, so that the detailed router joins the diode to the pin
# below the step at which a parent's wire lands on the pin. Guides do not bind the detailed
# router, which still leaves them to pass an obstacle, so the routed result must be checked.
# A pin on the bottom signal layer has no layer below it to turn on, so its net is held to
# the layer above instead.
proc fold_level {level limit} {
  if {$level <= $limit} { return $level }
  return [expr {$limit - ($level - $limit) % 2}]
}

proc fold_pin_net_guides {bottom_layer} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set bottom [[$tech findLayer $bottom_layer] getRoutingLevel]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getIoType] != "INPUT" || [$net getSigType] in {POWER GROUND}} { continue }
    set limit 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$limit == 0 || $level < $limit} { set limit $level }
      }
    }
    set limit [expr {max($limit, $bottom + 1)}]
    set guides {}
    set moved 0
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      set via_layer [$guide getViaLayer]
      set via_level [expr {$via_layer == "NULL" ? 0 : [$via_layer getRoutingLevel]}]
      if {$level > $limit || $via_level > $limit} { incr moved }
      lappend guides [list [fold_level $level $limit] [fold_level $via_level $limit] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {$moved == 0} { continue }
    $net clearGuides
    foreach entry $guides {
      lassign $entry level via_level box congested term jumper
      set via_layer [expr {$via_level == 0 ? "NULL" : [$tech findRoutingLayer $via_level]}]
      set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] $via_layer $box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    incr count
  }
  return $count
}

proc check_input_pins_protected {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getIoType] != "INPUT" || [$net getSigType] in {POWER GROUND}} { continue }
    if {![net_has_diode $net]} { lappend bare [$bterm getName] }
  }
  if {[llength $bare] > 0} { error "input pins whose net has no diode: [join [lrange $bare 0 9] {, }]" }
  puts "pin diode check: every input pin's net has a diode"
}

# ENDPOINT SLACK
# Setup slack of every endpoint that a clock captures, at one scene, from the parasitics that
# are loaded. The correlation check compares the global-route stage's file with extraction.
proc write_endpoint_slack {file clock scene} {
  # An endpoint can head paths in more than one group (a max_delay exception beside its clock),
  # and only its worst slack is kept.
  set seen [dict create]
  set handle [open $file w]
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set capture [get_property $path endpoint_clock]
    if {$capture eq "NULL" || $capture eq "" || [get_name $capture] ne $clock} { continue }
    set pin [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $pin]} { continue }
    dict set seen $pin 1
    puts $handle "$pin [format %.4f [get_property $path slack]]"
  }
  close $handle
  if {[dict size $seen] == 0} { error "no $clock endpoint to write to $file" }
  return [dict size $seen]
}
