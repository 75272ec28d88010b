# Feed points for the top's IR-drop analysis: both die-edge ends of every TopMetal2 strap,
# where the chip's grid joins the block. Written as TOML for the [power] table.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(2.0 * $dbu)}]

proc microns {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

set lines {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] != "TopMetal2"} { continue }
      if {[$shape xMin] > [$die xMin] || [$shape xMax] < [$die xMax]} {
        error "$net_name has a TopMetal2 strap that does not reach both die edges"
      }
      lappend straps [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
  }
  set straps [lsort -integer -unique $straps]
  if {[llength $straps] == 0} { error "$net_name has no TopMetal2 straps" }
  set points {}
  foreach y $straps {
    foreach x [list [expr {[$die xMin] + $inset}] [expr {[$die xMax] - $inset}]] {
      lappend points "\[\"TopMetal2\", [microns $x], [microns $y]\]"
    }
  }
  lappend lines "sources.$net_name = \[" "  [join $points ",\n  "]," "\]"
  puts "$net_name: [llength $straps] straps, [llength $points] feed points"
}
set file [open $::env(OUT) w]
puts $file [join $lines "\n"]
close $file
