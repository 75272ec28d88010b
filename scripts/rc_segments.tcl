source $::env(TECH_DIR)/views.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set work $::env(WORK)

# EXTRACTION
# The final stage's commands and rules, so that the resistors and their nodes are those of its SPEF.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $work/segments.spef

# RESISTORS
# One line a resistor: net, both nodes as the SPEF names them, then the wire length in microns on
# each layer and the count of each via kind that it was computed from. The extractor merges the
# shapes of a path in order until it closes a resistor on the shape that the resistor records, so
# the shapes walked since the last closed resistor are those of the next. Lengths are the long
# sides of the shapes, as the extractor takes them. A shape of another width than its layer's
# gets a key of its own (Metal2/0.4), and so does a via of several cuts (Via1x2).
proc via_kind {via} {
  if {[dict exists $::via_kinds $via]} { return [dict get $::via_kinds $via] }
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set cut [[$box getTechLayer] getName]
      incr cuts
    }
  }
  set kind [expr {$cuts == 1 ? $cut : "${cut}x$cuts"}]
  dict set ::via_kinds $via $kind
  return $kind
}

proc node_name {net node} {
  if {[$node isITerm]} {
    set iterm [odb::dbITerm_getITerm $::block [$node getNode]]
    return "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
  }
  if {[$node isBTerm]} {
    return [[odb::dbBTerm_getBTerm $::block [$node getNode]] getName]
  }
  return "[$net getName]:[$node getNode]"
}

set via_kinds [dict create]
set dbu [$block getDbUnitsPerMicron]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set output [open $work/segments.tsv w]
set counts [dict create nets 0 resistors 0 shapes 0 loose_shapes 0 unwalked_resistors 0 shared_ends 0]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set ends [dict create]
  foreach rseg [$net getRSegs] {
    if {[dict exists $ends [$rseg getShapeId]]} { dict incr counts shared_ends }
    dict set ends [$rseg getShapeId] $rseg
  }
  set closed 0
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    set totals [dict create]
    set pending 0
    while {[$walker getNextShape $item]} {
      set shape [$item cget -shape]
      dict incr counts shapes
      incr pending
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        dict incr totals [via_kind $via]
      } else {
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set key [$layer getName]
        if {$width != [$layer getWidth]} { append key "/[expr {$width / double($dbu)}]" }
        set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0) + $length}]
      }
      set junction [$item cget -junction_id]
      if {![dict exists $ends $junction]} { continue }
      set rseg [dict get $ends $junction]
      set line "[$net getName]\t[node_name $net [$rseg getSourceCapNode]]\t[node_name $net [$rseg getTargetCapNode]]"
      dict for {key value} $totals { append line "\t$key\t$value" }
      puts $output $line
      incr closed
      set totals [dict create]
      set pending 0
    }
    # A path that ends on a pin reached before gets no resistor for its last shapes.
    dict incr counts loose_shapes $pending
  }
  dict incr counts resistors $closed
  dict incr counts unwalked_resistors [expr {[dict size $ends] - $closed}]
  dict incr counts nets
}
close $output

set handle [open $work/segments_summary.txt w]
dict for {key value} $counts { puts $handle "$key $value" }
close $handle
puts "segments: $counts"
puts "segments done"
