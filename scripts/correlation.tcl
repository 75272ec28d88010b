set task $::env(TASK)
set work $::env(WORK)

# READ
source $::env(TECH_DIR)/views.tcl
read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1

# ROUTING LAYERS
# Each routing and cut layer, with 1 where the block may route signals.
proc write_layers {file} {
  set low [$::block getMinRoutingLayer]
  set high [$::block getMaxRoutingLayer]
  if {$low <= 0 || $high <= 0} { error "the database holds no routing layer range" }
  set handle [open $file w]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set kind [$layer getType]
    if {$kind ni {ROUTING CUT}} { continue }
    set inside [expr {$kind eq "CUT" || ([$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high)}]
    puts $handle "[$layer getName] $kind $inside"
  }
  close $handle
}

# WIRES
# Routed length in microns on each layer and the number of vias on each cut layer, one net a
# line. Supply nets are left out, and so are nets with a non-default rule (the wider clock
# wires), so that each layer's figures are those of its default width.
proc add {name key value} {
  upvar $name totals
  dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0) + $value}]
}

proc write_wires {file} {
  set handle [open $file w]
  set decoder [odb::dbWireDecoder]
  set dbu [$::block getDbUnitsPerMicron]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set totals [dict create]
    set layer ""
    set previous ""
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$previous ne ""} {
          add totals $layer [expr {(abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
        }
        set previous [list $x $y]
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        add totals [[[$via getBottomLayer] getUpperLayer] getName] 1
        set layer [[$decoder getLayer] getName]
      }
    }
    set line [$net getName]
    dict for {key value} $totals { append line "\t$key\t$value" }
    puts $handle $line
  }
  close $handle
}

# SLACK
# Setup slack at the slow corner, with the level's own functional constraints.
proc read_constraints {} {
  read_sdc $::env(SDC)
  set_operating_conditions -analysis_type on_chip_variation
}

if {$task eq "final"} {
  write_layers $work/layers.txt
  write_wires $work/wires.tsv

  read_spef $::env(SPEF)
  read_constraints
  sta::worst_slack_cmd max
  read_spef $::env(SPEF)
  set handle [open $work/slack_extracted.txt w]
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack] {
    if {[get_name [get_property $path endpoint_clock]] ne $::env(CLOCK)} { continue }
    set pin [get_full_name [get_property $path endpoint]]
    if {[dict exists $endpoints $pin]} { continue }
    dict set endpoints $pin 1
    puts $handle "$pin [get_property $path slack]"
    if {[dict size $endpoints] == $::env(ENDPOINTS)} { break }
  }
  close $handle
} else {
  source $::env(TECH_DIR)/rc_$::env(LEVEL).tcl
  read_constraints
  # The flow's estimate is the global-route one; a placement estimate can be asked for to compare.
  estimate_parasitics [expr {[info exists ::env(ESTIMATE)] ? "-$::env(ESTIMATE)" : "-global_routing"}]
  set handle [open $work/slack_extracted.txt]
  set output [open $work/slack_global.txt w]
  foreach line [split [string trim [read $handle]] "\n"] {
    set pin [lindex $line 0]
    set found [get_pins -quiet $pin]
    if {$found eq ""} { set found [get_ports -quiet $pin] }
    puts $output "$pin [expr {$found eq "" ? "missing" : [get_property $found slack_max]}]"
  }
  close $handle
  close $output
}
puts "$task done"
