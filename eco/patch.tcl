source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/spare_plan.tcl

read_views
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
file mkdir $out/reports

proc um {value} { return [expr {$value / double($::dbu)}] }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ACCUMULATOR BITS
# The total register holds acc + 2^10, so a tie is total[10:0] == 0 and bit 0 of the
# in-range result is total[11].
set bits {}
for {set bit 0} {$bit <= 11} {incr bit} {
  set inst [$block findInst "u_accumulate.total\\\[$bit\\\]_reg"]
  if {$inst eq "NULL"} { error "no register u_accumulate.total\[$bit\]_reg" }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { error "u_accumulate.total\[$bit\]_reg/Q is open" }
  dict set bits $bit [list $inst $net]
}
set total11 [lindex [dict get $bits 11] 1]

# FINISH LOADS OF TOTAL[11]
# Endpoints of the combinational cone below a load pin: register and macro pins.
proc cone_endpoints {iterm} {
  set seen [dict create]
  set ends [dict create]
  set work [list $iterm]
  while {[llength $work]} {
    set pin [lindex $work 0]
    set work [lrange $work 1 end]
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict set ends [pin_name $pin] 1
      continue
    }
    if {[dict exists $seen [$inst getName]]} { continue }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { lappend work $load }
      }
    }
  }
  return [dict keys $ends]
}

# A load whose cone reaches only field[0] D pins belongs to the finish logic, one that reaches
# none belongs to the adder or the scan chain. A shared inverter or buffer is followed to its
# output, so the cut lands on the finish logic's own pins.
set field_pattern {u_finish.g_victim\\\[[0-7]\\\].field\\\[0\\\]_reg/D}
set finish_loads {}
set field_pins {}
set work [list [list $total11 1]]
while {[llength $work]} {
  lassign [lindex $work 0] net polarity
  set work [lrange $work 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set ends [cone_endpoints $load]
    set field [lsearch -all -inline $ends $field_pattern]
    if {[llength $field] == 0} { continue }
    if {[llength $field] == [llength $ends]} {
      lappend finish_loads [list $load $polarity]
      lappend field_pins {*}$field
      continue
    }
    set master [[$load getInst] getMaster]
    set outputs [lmap iterm [[$load getInst] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $outputs] != 1} { error "[pin_name $load] feeds both the finish logic and other logic" }
    switch -glob -- [$master getName] {
      sg13g2_inv_* { lappend work [list [[lindex $outputs 0] getNet] [expr {!$polarity}]] }
      sg13g2_buf_* { lappend work [list [[lindex $outputs 0] getNet] $polarity] }
      default { error "[pin_name $load] ([$master getName]) feeds both the finish logic and other logic" }
    }
  }
}
set field_pins [lsort -unique $field_pins]
if {[llength $finish_loads] != 1} {
  error "expected one finish load of total\[11\], found [llength $finish_loads]: [lmap load $finish_loads { pin_name [lindex $load 0] }]"
}
if {[llength $field_pins] != 8} { error "the finish load reaches [llength $field_pins] field\[0\] D pins, not 8" }
lassign [lindex $finish_loads 0] finish_pin finish_polarity
# The gate written below gives NOT(total[11] AND NOT tie), so it serves a load that takes
# total[11] inverted.
if {$finish_polarity != 0} { error "[pin_name $finish_pin] takes total\[11\] true, and the patch gives it inverted" }
set finish_net [$finish_pin getNet]
puts "finish load: [pin_name $finish_pin] on [$finish_net getName] (total\[11\] inverted), reaching [llength $field_pins] field\[0\] D pins"

# SPARE GROUPS
# A group is free when all its cells stand in the plan's unused state: outputs open and
# inputs on the group's own tie nets.
proc group_cells {group} {
  set cells [dict create]
  foreach {role master} $::spare_group {
    set inst [$::block findInst ${group}_$role]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { return {} }
    dict set cells $role $inst
  }
  return $cells
}

proc group_free {group cells} {
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] || [[$inst getMaster] getName] in $::cells_antenna} {
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
      } elseif {$pin ni {CLK RESET_B}} {
        if {$net eq "NULL" || ![string match ${group}_tie*_lo [$net getName]]} { return 0 }
      }
    }
  }
  return 1
}

set groups {}
set property [odb::dbIntProperty_find $block spare_groups]
if {$property eq "NULL"} { error "the base database records no spare group count" }
for {set number 1} {$number <= [$property getValue]} {incr number} {
  set group [format "%sg%02d" $spare_prefix $number]
  set cells [group_cells $group]
  if {[dict size $cells] == 0 || ![group_free $group $cells]} { continue }
  set x 0
  set y 0
  dict for {role inst} $cells {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  lappend groups [list $group [list [expr {$x / [dict size $cells]}] [expr {$y / [dict size $cells]}]] $cells]
}
if {[llength $groups] < 2} { error "fewer than two free complete spare groups" }

proc nearest_group {point exclude} {
  set best {}
  set best_distance Inf
  foreach entry $::groups {
    if {[lindex $entry 0] in $exclude} { continue }
    set d [distance $point [lindex $entry 1]]
    if {$d < $best_distance} {
      set best $entry
      set best_distance $d
    }
  }
  return $best
}

# Group A takes the final gate, next to total[11] and the finish load. Group B takes the six
# low bits nearest to it, A the other five.
set total11_point [centre [lindex [dict get $bits 11] 0]]
set finish_point [centre [$finish_pin getInst]]
set a_point [list [expr {([lindex $total11_point 0] + [lindex $finish_point 0]) / 2}] \
  [expr {([lindex $total11_point 1] + [lindex $finish_point 1]) / 2}]]
set group_a [nearest_group $a_point {}]
set low_points {}
for {set bit 0} {$bit <= 10} {incr bit} {
  lappend low_points [centre [lindex [dict get $bits $bit] 0]]
}
set low_x [expr {[tcl::mathop::+ {*}[lmap point $low_points { lindex $point 0 }]] / 11}]
set low_y [expr {[tcl::mathop::+ {*}[lmap point $low_points { lindex $point 1 }]] / 11}]
set group_b [nearest_group [list $low_x $low_y] [list [lindex $group_a 0]]]
foreach entry [list $group_a $group_b] label {A B} {
  lassign $entry name point
  puts [format "group %s: %s at (%.1f %.1f)" $label $name [um [lindex $point 0]] [um [lindex $point 1]]]
}

set b_centre [lindex $group_b 1]
set ranked [lsort -real -index 1 [lmap bit {0 1 2 3 4 5 6 7 8 9 10} {
  list $bit [distance [centre [lindex [dict get $bits $bit] 0]] $b_centre]
}]]
set b_bits [lsort -integer [lmap entry [lrange $ranked 0 5] { lindex $entry 0 }]]
set a_bits [lsort -integer [lmap entry [lrange $ranked 6 end] { lindex $entry 0 }]]
puts "group A bits: $a_bits, group B bits: $b_bits"

# CONNECTIONS
# Spare cells and their tie nets are dont_touch, which odb enforces on every connection
# change, so the flags are cleared for the change and set again after it.
set touched [dict create]
set patch {}
set dont_touch_insts {}
set dont_touch_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend dont_touch_insts [$inst getName] }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend dont_touch_nets [$net getName] }
}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# A net that loses a pin keeps its wiring but for the branches that served only that pin,
# which eco/trim.py cuts in the DEF. A net that gains pins is routed again whole, since the
# router does not add a branch to a net that already has wiring: it leaves the new pin open.
set released [dict create]
proc metal1_rects {iterm} {
  set rects {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "Metal1"} { lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
  }
  if {[llength $rects] == 0} { error "[pin_name $iterm] has no Metal1 shape" }
  return $rects
}
proc lose {net iterm} {
  touch $net
  dict lappend ::released [$net getName] {*}[metal1_rects $iterm]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# Connects the named pins of a spare cell and its output to a new net, which it returns.
proc use_spare {inst pins output_name} {
  set ::used_spares [lsort -unique [concat $::used_spares [list [$inst getName]]]]
  $inst setDoNotTouch 0
  set inputs {}
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      lose $old $iterm
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
    lappend inputs "$pin=[$net getName]"
  }
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [new_net $output_name]
  $output connect $net
  lappend ::patch [list [$inst getName] [[$inst getMaster] getName] [join $inputs ", "] "[[$output getMTerm] getName]=$output_name"]
  return $net
}

# PIN ACCESS
# Output pins of spare cells were left open, so the router ran other nets' Metal2 over some
# of them. Those nets are held in place. The spare tie nets are no obstacle, since one that
# still runs over a used pin once its stubs are cut is routed again, nor are the total bits,
# which only gain branches, or the finish net, whose stub onto its released pin is cut.
array set kind_roles {nor {nor_a nor_b aoi} inv {inv_a inv_b} nand {nand_a nand_b} oai {oai} buffer {buffer}}
array set role_pins {nor_a {A B Y} nor_b {A B Y} aoi {A1 A2 B1 Y} inv_a {A Y} inv_b {A Y}
  nand_a {A B Y} nand_b {A B Y} oai {A1 A2 B1 Y} buffer {A X}}
set m2_spacing 0.21
set tile [expr {5 * $dbu}]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set movable [dict create [$finish_net getName] 1]
dict for {bit entry} $bits { dict set movable [[lindex $entry 1] getName] 1 }
set obstacles [dict create]

proc add_obstacle {x1 y1 x2 y2 {tie 0}} {
  for {set tx [expr {$x1 / $::tile}]} {$tx <= $x2 / $::tile} {incr tx} {
    for {set ty [expr {$y1 / $::tile}]} {$ty <= $y2 / $::tile} {incr ty} {
      dict lappend ::obstacles $tx,$ty [list $x1 $y1 $x2 $y2 $tie]
    }
  }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $movable [$net getName]]} { continue }
  set tie [string match ${spare_prefix}g*_tie*_lo [$net getName]]
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal2} { continue }
      add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {Metal1 Metal2}} { continue }
      } elseif {[$shape getTechLayer] ne $metal2} {
        continue
      }
      set box [$shape getBox]
      add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] $tie
    }
  }
}

# A pin is usable where a Via1 can land on its Metal1 with Metal2 spacing to every held shape.
# The router's pin access does not see held wiring, so a pin that it still could not reach
# shows as a fault in the spliced database, and the next round passes over that spare.
proc landing_free {x y} {
  set margin_x [expr {round((0.1 + $::m2_spacing) * $::dbu)}]
  set margin_y [expr {round((0.145 + $::m2_spacing) * $::dbu)}]
  set x1 [expr {$x - $margin_x}]
  set x2 [expr {$x + $margin_x}]
  set y1 [expr {$y - $margin_y}]
  set y2 [expr {$y + $margin_y}]
  foreach tx [list [expr {$x1 / $::tile}] [expr {$x2 / $::tile}]] {
    foreach ty [list [expr {$y1 / $::tile}] [expr {$y2 / $::tile}]] {
      if {![dict exists $::obstacles $tx,$ty]} { continue }
      foreach box [dict get $::obstacles $tx,$ty] {
        lassign $box bx1 by1 bx2 by2 tie
        if {!$tie && $bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} { return 0 }
      }
    }
  }
  return 1
}

proc pin_accessible {iterm} {
  set step [expr {round(0.05 * $::dbu)}]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "Metal1"} { continue }
    foreach enclosure {{0.105 0.145} {0.145 0.105}} {
      lassign $enclosure ex ey
      for {set x [expr {[$rect xMin] + round($ex * $::dbu)}]} {$x <= [$rect xMax] - round($ex * $::dbu)} {incr x $step} {
        for {set y [expr {[$rect yMin] + round($ey * $::dbu)}]} {$y <= [$rect yMax] - round($ey * $::dbu)} {incr y $step} {
          if {[landing_free $x $y]} { return 1 }
        }
      }
    }
  }
  return 0
}

set blocked_spares {}
if {[info exists ::env(BLOCKED_SPARES)] && [file exists $::env(BLOCKED_SPARES)]} {
  set handle [open $::env(BLOCKED_SPARES)]
  set blocked_spares [split [string trim [read $handle]] "\n"]
  close $handle
  puts "spares passed over after an earlier round: [join $blocked_spares {, }]"
}

# SPARE CHOICE
# Cells of one kind are interchangeable, and an a21oi with A1 and A2 joined is a NOR. A cell is
# taken from the anchor group where its pins are reachable, else from the nearest free group.
set used_spares {}
set skipped {}

proc pick {kind anchor} {
  lassign $anchor anchor_group anchor_point
  set candidates {}
  foreach entry $::groups {
    lassign $entry group point cells
    foreach role $::kind_roles($kind) {
      set inst [dict get $cells $role]
      if {[$inst getName] in $::used_spares || [$inst getName] in $::blocked_spares} { continue }
      set rank [expr {$group eq $anchor_group ? 0 : [distance [centre $inst] $anchor_point]}]
      lappend candidates [list $rank $role $inst]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate rank role inst
    set blocked [lmap pin $::role_pins($role) { expr {[pin_accessible [$inst findITerm $pin]] ? [continue] : $pin} }]
    if {[llength $blocked] == 0} { return [list $role $inst] }
    if {[lsearch -exact $::skipped [$inst getName]] < 0} {
      lappend ::skipped [$inst getName]
      puts "spare [$inst getName] passed over: no Via1 landing free of held Metal2 on [join $blocked {, }]"
    }
  }
  error "no free $kind spare with reachable pins"
}

proc bit_net {bit} { return [lindex [dict get $::bits $bit] 1] }

# Nonzero detect over the bits given to one group: NOR pairs, an inverter for an odd bit, a
# NAND of the first two terms, inverted, and a NAND with the third.
proc nonzero {label anchor group_bits} {
  set prefix eco_even_[string tolower $label]
  set terms {}
  foreach {first second} $group_bits {
    if {$second eq ""} {
      lassign [pick inv $anchor] role inst
      lappend terms [use_spare $inst [list A [bit_net $first]] ${prefix}_zero_$first]
      continue
    }
    lassign [pick nor $anchor] role inst
    set pins [expr {$role eq "aoi" ? [list A1 [bit_net $first] A2 [bit_net $first] B1 [bit_net $second]] \
      : [list A [bit_net $first] B [bit_net $second]]}]
    lappend terms [use_spare $inst $pins ${prefix}_zero_${first}_$second]
  }
  if {[llength $terms] != 3} { error "group $label has [llength $terms] terms, not 3" }
  lassign $terms zero_0 zero_1 zero_2
  set any_01 [use_spare [lindex [pick nand $anchor] 1] [list A $zero_0 B $zero_1] ${prefix}_nonzero_01]
  set none_01 [use_spare [lindex [pick inv $anchor] 1] [list A $any_01] ${prefix}_zero_01]
  return [use_spare [lindex [pick nand $anchor] 1] [list A $none_01 B $zero_2] ${prefix}_nonzero]
}

# Bits are paired in order along x, which keeps each pair's inputs close.
proc order_bits {group_bits} {
  set points [lmap bit $group_bits { list $bit {*}[centre [lindex [dict get $::bits $bit] 0]] }]
  return [lmap entry [lsort -integer -index 1 $points] { lindex $entry 0 }]
}

set anchor_a [lrange $group_a 0 1]
set anchor_b [lrange $group_b 0 1]
set nonzero_a [nonzero A $anchor_a [order_bits $a_bits]]
set nonzero_b [nonzero B $anchor_b [order_bits $b_bits]]
set nonzero_b_far [use_spare [lindex [pick buffer $anchor_b] 1] [list A $nonzero_b] eco_even_b_nonzero_buffered]

# keep_n = NOT(total[11] AND (nonzero A OR nonzero B)) = NOT(total[11] AND NOT tie)
lose $finish_net $finish_pin
$finish_pin disconnect
set keep_n [use_spare [lindex [pick oai $anchor_a] 1] [list A1 $nonzero_a A2 $nonzero_b_far B1 $total11] eco_even_keep_n]
$finish_pin connect $keep_n
lappend patch [list [[$finish_pin getInst] getName] [[[$finish_pin getInst] getMaster] getName] \
  "[[$finish_pin getMTerm] getName]=eco_even_keep_n (was [$finish_net getName])" "unchanged"]

# ANTENNA DIODES
# In a second round, each new net that broke the antenna rule takes the nearest open spare
# diode to the centre of its loads.
if {[info exists ::env(DIODE_NETS)] && $::env(DIODE_NETS) ne ""} {
  set handle [open $::env(DIODE_NETS)]
  set diode_nets [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $diode_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "antenna net $name is not in the patched database" }
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [centre [$iterm getInst]] cx cy
      incr x $cx
      incr y $cy
      incr loads
    }
    if {$loads == 0} { error "antenna net $name has no load" }
    set point [list [expr {$x / $loads}] [expr {$y / $loads}]]
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
      if {![regexp "^${spare_prefix}g\\d+_diode_\[ab\]\$" [$inst getName]]} { continue }
      set pin [$inst findITerm A]
      if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} { continue }
      if {![pin_accessible $pin]} { continue }
      set d [distance [centre $inst] $point]
      if {$d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best eq ""} { error "no open spare diode for $name" }
    $best setDoNotTouch 0
    set pin [$best findITerm A]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
    touch $net
    lappend used_spares [$best getName]
    lappend patch [list [$best getName] [[$best getMaster] getName] "A=$name" "none"]
    puts [format "diode %s on %s, %.1f um from its loads" [$best getName] $name [um $best_distance]]
  }
}

# Spare cells and tie nets stay dont_touch, the used ones too.
foreach name $dont_touch_insts { [$block findInst $name] setDoNotTouch 1 }
foreach name $dont_touch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# WIRES OF THE NETS THAT GAINED PINS
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[dict exists $released $name] || [$net getWire] eq "NULL"} { continue }
  odb::dbWire_destroy [$net getWire]
}

# PINS OF THE NETS THAT LOST PINS
proc json_rects {rects} {
  return "\[[join [lmap rect $rects { string cat {[} [join $rect {, }] {]} }] {, }]\]"
}
set entries {}
dict for {name rects} $released {
  set keep {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    lappend keep {*}[metal1_rects $iterm]
  }
  lappend entries "  \"[string map {\\ \\\\} $name]\": {\"keep\": [json_rects $keep], \"removed\": [json_rects $rects]}"
}
set claimed {}
foreach name $used_spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    lappend claimed {*}[metal1_rects $iterm]
  }
}
set handle [open $out/trim_pins.json w]
puts $handle "{\n[join $entries ",\n"],\n  \"claimed pins\": [json_rects $claimed]\n}"
close $handle

# RESULTS
# DEF carries no block properties and no dont_touch flags, so a script restores them on the
# routed database, which is read from DEF.
set handle [open $out/restore.tcl w]
puts $handle "odb::dbIntProperty_create \[ord::get_db_block\] spare_groups [$property getValue]"
set clocks [odb::dbStringProperty_find $block spare_clocks]
if {$clocks ne "NULL"} {
  puts $handle "odb::dbStringProperty_create \[ord::get_db_block\] spare_clocks [list [$clocks getValue]]"
}
puts $handle "set dont_touch_insts [list $dont_touch_insts]"
puts $handle "set dont_touch_nets [list $dont_touch_nets]"
close $handle

set handle [open $out/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
set handle [open $out/used_spares.txt w]
puts $handle [join $used_spares "\n"]
close $handle

set handle [open $out/reports/patch.txt w]
puts $handle [format "%-34s %-16s %-78s %s" cell master inputs output]
foreach row $patch { puts $handle [format "%-34s %-16s %-78s %s" {*}$row] }
puts $handle ""
puts $handle "finish load: [pin_name $finish_pin]"
puts $handle "field\[0\] D pins reached: [llength $field_pins]"
puts $handle "group A: [lindex $group_a 0], bits $a_bits; group B: [lindex $group_b 0], bits $b_bits"
puts $handle "spares used: [llength $used_spares]; touched nets: [dict size $touched]"
close $handle
puts [exec cat $out/reports/patch.txt]

check_supplies
write_db $out/patched.odb
write_def $out/patched.def
puts "FLOW-DONE patch"
