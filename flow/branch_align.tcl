# BRANCH ALIGNMENT
# The tree builder balances each branch of clk_core, the register tree, the spare flops' tree
# and the tree below each clock gate, by chains of delay buffers (delaybuf_*) ahead of it, but
# it counts the gated trees coarsely: at the tree stage the branches' arrivals differed by
# 0.5 ns while each branch spread by 0.2 ns or less. Each branch's middle arrival (halfway
# between its earliest and latest register at the slow corner) is brought to the engines'
# edge: a branch that comes late loses delay buffers above it, where every branch below them
# is late by at least the buffer's delay and no engine is below; a branch that comes early
# gains a buffer ahead of it. The engines' own clock paths are not changed.
# The tree stage aligns on placement parasitics. Routing moved the gated branches by up to
# 0.21 ns in release 1.3, so the clock stage aligns them again on extracted parasitics.
set align_tolerance 0.04
set align_early 0.06

# An engine's registers see the arrival at its clk_core pin plus the insertion delay of its
# own tree, which its timing model gives as the clock tree path of that pin.
proc insertion_delay {lib_file kind} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "timing_type : ${kind}_clock_tree_path" $text]
  if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "$lib_file gives no $kind clock tree path"
  }
  return $value
}

proc align_input {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] in $::cells_clock_gates ? "CLK" : "A"}]]
}
proc align_output {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] in $::cells_clock_gates ? "GCLK" : "X"}]]
}
proc align_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc align_arrival {iterm} {
  set value [get_property [align_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value]} { error "no clock arrival at [[$iterm getInst] getName]" }
  return $value
}

# Below a load pin: the branches (a clock gate's name, spares or registers) and whether an engine is.
proc align_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master in $::cells_clock_gates} { return [list [list [$inst getName]] 0] }
  if {[$inst getName] == "clk_core_spare_buffer"} { return [list spares 0] }
  if {[$inst isBlock]} { return [list {} 1] }
  if {$master ni $::cells_clock_buffers} { return [list registers 0] }
  set branches {}
  set engine 0
  set net [[align_output $inst] getNet]
  if {$net == "NULL"} { return [list {} 0] }
  foreach load [input_loads $net] {
    lassign [align_below $load] below below_engine
    foreach branch $below { if {$branch ni $branches} { lappend branches $branch } }
    set engine [expr {$engine || $below_engine}]
  }
  return [list $branches $engine]
}

# The branch of a register and the pin ahead of that branch.
proc align_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} { return [list registers $iterm] }
    set driver [net_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::cells_clock_gates} { return [list [$inst getName] [align_input $inst]] }
    if {[$inst getName] == "clk_core_spare_buffer"} { return [list spares [align_input $inst]] }
    if {[$net getName] == "clk_core_root_regs"} { return [list registers [align_input $inst]] }
    set iterm [align_input $inst]
  }
}

# The clock pins of the top's own clk_core registers.
proc align_registers {} {
  set registers {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[string match u_engine* [get_full_name $pin]]} { continue }
    lappend registers [sta::sta_to_db_pin $pin]
  }
  if {[llength $registers] < 2} { error "found [llength $registers] clk_core registers" }
  return $registers
}

proc align_branches {registers} {
  set span {}
  set pins {}
  foreach iterm $registers {
    lassign [align_branch $iterm] branch pin
    set arrival [align_arrival $iterm]
    if {![dict exists $span $branch]} {
      dict set span $branch [list $arrival $arrival]
      dict set pins $branch $pin
    }
    lassign [dict get $span $branch] low high
    dict set span $branch [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  set result {}
  dict for {branch range} $span {
    lassign $range low high
    dict set result $branch [list [expr {($low + $high) / 2}] $low $high [dict get $pins $branch]]
  }
  return $result
}

proc align_edge {insertion} {
  return [expr {[tcl::mathop::+ {*}[lmap name {u_engine0 u_engine1 u_engine2 u_engine3} {
    get_property [get_pins $name/clk_core] arrival_max_rise}]] / 4.0 + $insertion}]
}

proc align_spread {branches} {
  set low [tcl::mathfunc::min {*}[lmap {branch values} $branches {lindex $values 1}]]
  set high [tcl::mathfunc::max {*}[lmap {branch values} $branches {lindex $values 2}]]
  return [list [expr {$high - $low}] $low $high]
}

proc align_report {label branches edge} {
  set lines {}
  dict for {branch values} $branches {
    lappend lines [format "branch %s %-45s middle %.3f (%.3f to %.3f), engines' edge %.3f, %+.3f" \
      $label $branch {*}[lrange $values 0 2] $edge [expr {[lindex $values 0] - $edge}]]
  }
  lappend lines [format "register spread %s %.3f ns (%.3f to %.3f)" $label {*}[align_spread $branches]]
  puts [join $lines "\n"]
  return $lines
}

# One round of edits from one measurement: delay buffers removed where that leaves every branch
# below them early by no more than the tolerance, otherwise a buffer ahead of each branch that
# comes early. At most `limit` buffers go in a round, the best first, and no two of them share
# a net, because each one's delay and fanout were measured on the netlist before the round.
# Returns the counts, the nets whose pins changed and the new buffers.
proc align_round {branches edge limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} { continue }
    set input [align_input $inst]
    set output [align_output $inst]
    if {[$output getNet] == "NULL"} { continue }
    lassign [align_below $input] below engine
    if {$engine || [llength $below] == 0} { continue }
    set fanout [expr {[llength [input_loads [$input getNet]]] + [llength [input_loads [$output getNet]]] - 1}]
    if {$fanout > 8} { continue }
    lappend candidates [list $inst [expr {[align_arrival $output] - [align_arrival $input]}] $below]
  }

  # The delay buffer whose removal leaves every branch below it least early, then the next one
  # on the middles that the removals so far leave.
  set middles [dict map {branch values} $branches { lindex $values 0 }]
  set removals {}
  set used {}
  while {[llength $removals] < $limit} {
    set best {}
    set best_margin -1
    foreach candidate $candidates {
      lassign $candidate inst delay below
      if {$inst in $removals || [[align_input $inst] getNet] in $used || [[align_output $inst] getNet] in $used} { continue }
      set margin -1e9
      foreach branch $below {
        if {![dict exists $middles $branch]} { continue }
        set margin [expr {max($margin, [dict get $middles $branch] - $edge - $delay)}]
      }
      if {$margin >= -$::align_tolerance && $margin > $best_margin} {
        set best $candidate
        set best_margin $margin
      }
    }
    if {$best == {}} { break }
    lassign $best inst delay below
    lappend removals $inst
    lappend used [[align_input $inst] getNet] [[align_output $inst] getNet]
    foreach branch $below {
      if {[dict exists $middles $branch]} { dict set middles $branch [expr {[dict get $middles $branch] - $delay}] }
    }
  }

  set changed {}
  set buffers {}
  foreach inst $removals {
    set input_net [[align_input $inst] getNet]
    set output_net [[align_output $inst] getNet]
    foreach load [input_loads $output_net] {
      $load disconnect
      $load connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend changed $input_net
  }
  if {[llength $removals] > 0} { return [list [llength $removals] 0 $changed $buffers] }

  # The tree stage's buffers keep their names, so the numbers carry on after theirs.
  set number 0
  dict for {branch values} $branches {
    lassign $values middle low high pin
    if {$middle >= $edge - $::align_early} { continue }
    incr number
    while {[$block findInst clkbuf_align_$number] != "NULL" || [$block findNet clknet_align_$number] != "NULL"} {
      incr number
    }
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_align_$number]
    set buffer_net [odb::dbNet_create $block clknet_align_$number]
    $buffer_net setSigType CLOCK
    $pin disconnect
    $pin connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    lassign [pin_centre $pin] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $net
    lappend buffers $buffer
  }
  return [list 0 [llength $buffers] $changed $buffers]
}

# Tree stage: one removal a round on placement parasitics, as the loop was first tuned.
proc align_clock_branches {} {
  set registers [align_registers]
  set insertion [insertion_delay $::env(ENGINE_LIB_SLOW) max]
  set removed 0
  set inserted 0
  for {set round 1} {$round <= 60} {incr round} {
    estimate_parasitics -placement
    set edge [align_edge $insertion]
    set branches [align_branches $registers]
    if {$round == 1} { align_report "before alignment" $branches $edge }
    lassign [align_round $branches $edge 1] round_removed round_inserted
    incr removed $round_removed
    incr inserted $round_inserted
    if {$round_removed + $round_inserted == 0} { break }
  }
  estimate_parasitics -placement
  align_report aligned [align_branches $registers] [align_edge $insertion]
  puts "branch alignment: $removed delay buffers removed, $inserted buffers inserted, $round rounds"
  global_connect
  clear_channels
  detailed_placement
}
