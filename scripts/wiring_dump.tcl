read_db $::env(ODB)
set block [ord::get_db_block]
set output [open $::env(OUTPUT) w]
puts $output "dbu [$block getDbUnitsPerMicron]"

# TRACKS
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts $output "width [$layer getName] [$layer getWidth]" }
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] > 1} { puts $output "xpitch $layer [expr {[lindex $xs 1] - [lindex $xs 0]}] [lindex $xs 0]" }
  if {[llength $ys] > 1} { puts $output "ypitch $layer [expr {[lindex $ys 1] - [lindex $ys 0]}] [lindex $ys 0]" }
}

# SUPPLY SHAPES
# Rails and straps are conductors that extraction sees beside and across the signal wires.
set shape_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      puts $output "power [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr shape_count
    }
  }
}

# WIRES
set decoder [odb::dbWireDecoder]
set pieces 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set rule [expr {[$net getNonDefaultRule] ne "NULL"}]
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set layer ""
  set previous ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$previous ne "" && ($x != [lindex $previous 0] || $y != [lindex $previous 1])} {
        puts $output "wire [$net getId] $layer [lindex $previous 0] [lindex $previous 1] $x $y $rule"
        incr pieces
      }
      set previous [list $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
close $output
puts "wiring dump: $pieces pieces, $shape_count supply shapes"
