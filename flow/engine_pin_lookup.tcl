# For each marked gate inside an engine, the engine pins whose nets reach that gate's cell.
read_db $::env(ENGINE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(ENGINE_POINTS)]
set points [split [string trim [read $handle]] "\n"]
close $handle
set output [open $::env(ENGINE_PINS) w]
set found 0
foreach point $points {
  if {$point eq ""} { continue }
  lassign $point engine x y step
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set pins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$point_x < [$box xMin] || $point_x > [$box xMax] || $point_y < [$box yMin] || $point_y > [$box yMax]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} { continue }
      foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    }
  }
  if {[llength $pins] == 0} {
    puts "no engine pin reaches the marked gate at $x $y in $engine"
    continue
  }
  foreach pin [lsort -unique $pins] {
    puts $output "$engine $pin $step"
    incr found
  }
}
close $output
puts "engine pins behind marked gates: $found"
