# BRANCH ALIGNMENT
# The tree builder balances each branch of clk_core, the register tree, the spare flops' tree
# and the tree below each clock gate, by chains of delay buffers (delaybuf_*) ahead of it, but
# it counts the gated trees coarsely: at the tree stage the branches' arrivals differed by
# 0.5 ns while each branch spread by 0.2 ns or less. Each branch's middle arrival (halfway
# between its earliest and latest register at the slow corner) is brought to the engines'
# edge: a branch that comes late loses delay buffers above it, where every branch below them
# is late by at least the buffer's delay and no engine is below; a branch that comes early
# gains a buffer ahead of it. The engines' own clock paths are not changed.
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

set align_tolerance 0.04
set align_early 0.06
set engine_insertion [insertion_delay $::env(ENGINE_LIB_SLOW) max]
set align_registers {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[string match u_engine* [get_full_name $pin]]} { continue }
  lappend align_registers [sta::sta_to_db_pin $pin]
}
set removed 0
set inserted 0
for {set round 1} {$round <= 60} {incr round} {
  estimate_parasitics -placement
  set edge [expr {[tcl::mathop::+ {*}[lmap name {u_engine0 u_engine1 u_engine2 u_engine3} {
    get_property [get_pins $name/clk_core] arrival_max_rise}]] / 4.0 + $engine_insertion}]
  set branches [align_branches $align_registers]
  if {$round == 1} {
    dict for {branch values} $branches {
      puts [format "branch before alignment %-45s middle %.3f (%.3f to %.3f), engines' edge %.3f" $branch {*}[lrange $values 0 2] $edge]
    }
  }
  # The delay buffer whose removal leaves every branch below it least early.
  set best {}
  set best_margin -1
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} { continue }
    set input [align_input $inst]
    set output [align_output $inst]
    if {[$output getNet] == "NULL"} { continue }
    lassign [align_below $input] below engine
    if {$engine || [llength $below] == 0} { continue }
    set delay [expr {[align_arrival $output] - [align_arrival $input]}]
    set margin -1e9
    foreach branch $below {
      if {![dict exists $branches $branch]} { continue }
      set margin [expr {max($margin, [lindex [dict get $branches $branch] 0] - $edge - $delay)}]
    }
    set fanout [expr {[llength [input_loads [$input getNet]]] + [llength [input_loads [$output getNet]]] - 1}]
    if {$margin >= -$align_tolerance && $fanout <= 8 && $margin > $best_margin} {
      set best $inst
      set best_margin $margin
    }
  }
  if {$best != {}} {
    set input_net [[align_input $best] getNet]
    set output_net [[align_output $best] getNet]
    foreach load [input_loads $output_net] {
      $load disconnect
      $load connect $input_net
    }
    odb::dbInst_destroy $best
    odb::dbNet_destroy $output_net
    incr removed
    continue
  }
  # Otherwise a buffer ahead of each branch that comes early.
  set early 0
  dict for {branch values} $branches {
    lassign $values middle low high pin
    if {$middle >= $edge - $align_early} { continue }
    incr inserted
    incr early
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_align_$inserted]
    set buffer_net [odb::dbNet_create $block clknet_align_$inserted]
    $buffer_net setSigType CLOCK
    $pin disconnect
    $pin connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    lassign [pin_centre $pin] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {$early == 0} { break }
}
estimate_parasitics -placement
set branches [align_branches $align_registers]
dict for {branch values} $branches {
  puts [format "branch aligned %-45s middle %.3f (%.3f to %.3f), engines' edge %.3f" $branch {*}[lrange $values 0 2] $edge]
}
puts "branch alignment: $removed delay buffers removed, $inserted buffers inserted, $round rounds"
global_connect
clear_channels
detailed_placement
