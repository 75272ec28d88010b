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
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
}
puts "held as special wiring: $held nets, $boxes shapes"

# KEEP-OUTS
# Where an earlier round left a spacing fault against a held net, which the router does not
# see against special wiring, a routing obstruction keeps the new wiring away.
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
# Against special wiring the router's own count holds false markers and misses some faults,
# so the spliced database is checked as ordinary wiring in the next session.
puts "router DRC markers in the scratch copy: $markers"

set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
write_def $out/routed_scratch.def
if {[llength $unrouted]} { error "touched nets left without wires: [join $unrouted {, }]" }
puts "FLOW-DONE route"
