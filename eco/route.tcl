source $::env(FLOW_DIR)/common.tcl

# The router moves neighbouring wires and clock trunks whatever their wire type, so this
# scratch session holds every net that the patch did not touch as special wiring, routes the
# touched nets alone, and hands only their wiring back. It reads the DEF, because the router
# stops on a scratch copy read from the database.
read_views
read_def $::env(ECO_DIR)/trimmed.def
set block [ord::get_db_block]
set out $::env(ECO_DIR)
set layers $::env(ECO_LAYERS)

set handle [open $out/touched_nets.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the patched DEF" }
}

# HELD NETS
# Each wire segment and via becomes a special box of the same shape on a special net.
set held 0
set boxes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} { continue }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} { continue }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        # A held via becomes its layers' rectangles.
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach box [$via getBoxes] {
          odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
}

# Patches are not among a wire's paths, so they come from the DEF, as listed by eco/trim.py.
set handle [open $out/held_patches.txt]
set patches 0
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line " "] name layer x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} { error "patch of $name: no held net of that name" }
  set special [lindex [$net getSWires] end]
  if {$special eq ""} { set special [odb::dbSWire_create $net ROUTED] }
  odb::dbSBox_create $special [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
  incr patches
}
close $handle
puts "held as special wiring: $held nets, $boxes shapes and $patches patches"

# KEEP-OUTS
# Where an earlier round left a fault against a held net, a routing obstruction keeps the new
# wiring away from that spot.
set keepouts 0
if {[file exists $out/keepouts.txt]} {
  set handle [open $out/keepouts.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} { continue }
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $handle
}
puts "keep-outs: $keepouts"

# ROUTING
set_routing_layers -signal $layers
global_route -guide_file $out/route.guide
# Ten passes: against special wiring the router keeps false markers to the end, so later
# passes only repeat.
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 10 -verbose 1
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} { error "detailed_route left no DRC marker category" }
set markers [$category getMarkerCount]
# Against special wiring the router's own count holds false markers, so the spliced database
# is checked as ordinary wiring in the next session.
puts "router DRC markers in the scratch copy: $markers"

set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
write_def $out/routed_scratch.def
if {[llength $unrouted]} { error "touched nets left without wires: [join $unrouted {, }]" }
puts "FLOW-DONE route"
