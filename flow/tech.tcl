set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(TECH_DIR)
file mkdir $out

# VIEWS
# Views are read in place. Technology and cells come from the platform, whose set sign-off
# reads. The SRAM comes from the kit's own folder: the platform's copy of its Liberty gives
# A_DOUT a max_capacitance of 6.4e-14 pF, which no load can meet, where the kit has 0.064 pF.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lef $sram_dir/lef/$sram.lef
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corners {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C}

foreach path [list $tech_lef $cell_lef $sram_lef $sram_dir/gds/$sram.gds $rcx_rules] {
  if {![file readable $path]} { error "missing kit file $path" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set db [ord::get_db]
set tech [$db getTech]

set views [open $out/views.tcl w]
puts $views "set tech_lef $tech_lef"
puts $views "set cell_lef $cell_lef"
puts $views "set sram_master $sram"
puts $views "set sram_lef $sram_lef"
puts $views "set cell_gds $platform/gds/sg13g2_stdcell.gds"
puts $views "set sram_gds $sram_dir/gds/$sram.gds"
puts $views "set rcx_rules $rcx_rules"
foreach {corner cell_suffix sram_suffix} $corners {
  set cell_lib $platform/lib/sg13g2_stdcell_$cell_suffix.lib
  set sram_lib $sram_dir/lib/${sram}_$sram_suffix.lib
  foreach path [list $cell_lib $sram_lib] {
    if {![file readable $path]} { error "missing kit file $path" }
  }
  puts $views "set cell_lib($corner) $cell_lib"
  puts $views "set sram_lib($corner) $sram_lib"
}
close $views

# SITE AND LAYERS
set site NULL
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] == "CoreSite"} { set site $candidate }
  }
}
if {$site == "NULL"} { error "no CoreSite in the technology LEF" }
set dbu [$tech getDbUnitsPerMicron]
set site_width [expr {[$site getWidth] / double($dbu)}]
set site_height [expr {[$site getHeight] / double($dbu)}]

set layers [open $out/layers.tcl w]
puts $layers "set tech_site CoreSite"
puts $layers "set tech_site_width $site_width"
puts $layers "set tech_site_height $site_height"
puts $layers "set tech_dbu $dbu"
set directions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING"} { continue }
  lappend directions [$layer getName] [string tolower [$layer getDirection]]
}
puts $layers "set tech_layer_direction {$directions}"
close $layers

# ROUTING TRACKS
# The cells' pins sit on the site width in x and on 0.42 um in y (nine pitches to a row), so
# every thin layer gets both pitches. The platform's own tracks use 0.48 in y on Metal1 and Metal3
# and miss half the pins.
set pitch_x $site_width
set pitch_y [expr {[[$tech findLayer Metal1] getPitchY] / double($dbu)}]
set rows_per_pitch [expr {$site_height / $pitch_y}]
if {abs($rows_per_pitch - round($rows_per_pitch)) > 1e-6} {
  error "row height $site_height is no multiple of the Metal1 pitch $pitch_y"
}
set tracks [open $out/tracks.tcl w]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $tracks "make_tracks $name -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y"
}
foreach name {TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  set pitch [expr {[$layer getPitch] / double($dbu)}]
  set offset [expr {[$layer getOffset] / double($dbu)}]
  puts $tracks "make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch"
}
close $tracks

# WIRE AND VIA RC
# Each level's wire RC is extracted with the kit's rules from small routed patterns that stand
# for that level's own signal wiring. The measured wiring of a routed run of the level gives,
# for every layer, how much of a wire's length has its nearest neighbour one, two or three
# tracks away or none within three, and how much of it conductors on the layers below and above
# cover. Each layer is extracted with neighbours at each of those distances, and its capacitance
# is the mean over them, weighted by those shares. The crossing wires of a pattern cover the
# victim by the measured share of each layer below and above.
source [file join [file dirname [info script]] rc_wiring.tcl]
source [file join [file dirname [info script]] rc_measured.tcl]
set rc_length 100.0
set rc_neighbours 3
set rc_distances {1 2 3 none}

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip rc_calibration]
set encoder [odb::dbWireEncoder]

# Every wire sits on a routing track, as routed wires do.
proc on_track {layer value} {
  set pitch [expr {[$layer getPitch] / double($::dbu)}]
  set offset [expr {[$layer getOffset] / double($::dbu)}]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc point {layer along across} {
  set along [expr {round($along * $::dbu)}]
  set across [expr {round($across * $::dbu)}]
  if {[$layer getDirection] eq "VERTICAL"} {
    $::encoder addPoint $across $along
  } else {
    $::encoder addPoint $along $across
  }
}

proc add_wire {name layer from to across} {
  set net [odb::dbNet_create $::block $name]
  $::encoder begin [odb::dbWire_create $net]
  $::encoder newPath $layer ROUTED
  point $layer $from $across
  point $layer $to $across
  $::encoder end
  return $net
}

set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing $layer }
}

# PATTERNS
# One 250 um slot per pattern. A layer that a level does not route on gets the lone-wire
# pattern, and its figure is never used by that level's wires.
set slot 0
set victims {}
foreach level {yvec_engine yvec_top} {
  foreach layer $routing {
    set name [$layer getName]
    set measured [dict exists $rc_wiring $level $name]
    set index [lsearch -exact $routing $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    foreach distance [expr {$measured ? $rc_distances : "none"}] {
      set base [expr {250.0 * $slot}]
      incr slot
      set centre_along [expr {$vertical ? 125.0 : $base + 125}]
      set centre_across [expr {$vertical ? $base + 125 : 125.0}]
      set crossing {}
      foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$neighbour >= 0 && $neighbour < [llength $routing]} { lappend crossing [lindex $routing $neighbour] }
      }
      set from [on_track [lindex $crossing 0] [expr {$centre_along - $rc_length / 2}]]
      set to [on_track [lindex $crossing 0] [expr {$centre_along + $rc_length / 2}]]
      set across [on_track $layer $centre_across]
      set pitch [expr {[$layer getPitch] / double($dbu)}]
      set net [add_wire "${level}_${name}_${distance}" $layer $from $to $across]
      dict set victims $level $name $distance [list $net [expr {$to - $from}]]
      if {$distance ne "none"} {
        for {set track 1} {$track <= $rc_neighbours} {incr track} {
          foreach side {-1 1} {
            add_wire "${level}_${name}_${distance}_${side}_$track" $layer $from $to \
              [expr {$across + $side * $track * $distance * $pitch}]
          }
        }
      }
      if {!$measured} { continue }

      # Crossing wires below and above, nearest layer first. A wire that would land on one of a
      # nearer layer on the same side moves along to the next free place, so each layer keeps its
      # own share of the victim.
      set reach [expr {($rc_neighbours + 1) * 3 * $pitch}]
      set covers [dict get $rc_wiring $level $name cover]
      foreach side [list [lreverse [lrange $routing 0 [expr {$index - 1}]]] [lrange $routing [expr {$index + 1}] end]] {
        set taken {}
        foreach other $side {
          if {![dict exists $covers [$other getName]]} { continue }
          set share [dict get $covers [$other getName]]
          if {$share <= 0.0} { continue }
          set other_width [expr {[$other getWidth] / double($dbu)}]
          set other_step [expr {$other_width / $share}]
          set position [expr {$from - 5 + $other_step / 2}]
          while {$position <= $to + 5} {
            set place [on_track $other $position]
            foreach span $taken {
              lassign $span low high
              if {$place + $other_width / 2 > $low && $place - $other_width / 2 < $high} {
                set place [on_track $other [expr {$high + $other_width}]]
              }
            }
            add_wire "${level}_${name}_${distance}_[$other getName]_[llength [$block getNets]]" $other \
              [expr {$across - $reach}] [expr {$across + $reach}] $place
            lappend taken [list [expr {$place - $other_width / 2}] [expr {$place + $other_width / 2}]]
            set position [expr {$position + $other_step}]
          }
        }
      }
    }
  }
}

# VIA PER CUT LAYER
# Each via joins a lower and an upper wire of 10 um, whose share is taken off with the lone-wire
# figures of their layers.
set vias {}
foreach lower [lrange $routing 0 end-1] upper [lrange $routing 1 end] {
  set cut [$lower getUpperLayer]
  set via NULL
  foreach candidate [$tech getVias] {
    set cuts [lmap box [$candidate getBoxes] { expr {[$box getTechLayer] eq $cut ? $box : [continue]} }]
    if {[$candidate isDefault] && [llength $cuts] == 1 && [$candidate getBottomLayer] eq $lower} {
      set via $candidate
      break
    }
  }
  if {$via eq "NULL"} { error "no single-cut default via on [$cut getName]" }

  set base [expr {250.0 * $slot}]
  incr slot
  set along [on_track $upper [expr {[$lower getDirection] eq "VERTICAL" ? 125.0 : $base + 125}]]
  set across [on_track $lower [expr {[$lower getDirection] eq "VERTICAL" ? $base + 125 : 125.0}]]
  set net [odb::dbNet_create $block "[$cut getName]_via"]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $lower ROUTED
  point $lower [expr {$along - 10}] $across
  point $lower $along $across
  $encoder addTechVia $via
  point $upper [expr {$across + 10}] $along
  $encoder end
  dict set vias $cut [list $net $lower $upper]
}

# EXTRACTION
# The calibration nets have no pins, which extraction warns about for every net.
$block setDieArea [odb::new_Rect 0 0 [expr {round(250.0 * $slot * $dbu)}] [expr {round(500.0 * $dbu)}]]
suppress_message RCX 114
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $rcx_rules

# FIGURES
# set_layer_rc takes the units of the first Liberty read, which is the slow one in every stage.
# Extraction gives ohms and femtofarads, and the victim's length includes its end extensions.
read_liberty $platform/lib/sg13g2_stdcell_[lindex $corners 1].lib
proc victim_rc {level layer distance} {
  lassign [dict get $::victims $level [$layer getName] $distance] net length
  set length [expr {$length + [$layer getWidth] / double($::dbu)}]
  set ohm [expr {[$net getTotalResistance] / $length}]
  set femtofarad [expr {([$net getTotalCapacitance] + [$net getTotalCouplingCap]) / $length}]
  if {$ohm <= 0 || $femtofarad <= 0} { error "extraction gave no RC on [$layer getName] ($level, $distance)" }
  return [list $ohm $femtofarad]
}

set via_r {}
dict for {cut entry} $vias {
  lassign $entry net lower upper
  set wires [expr {10 * ([lindex [victim_rc yvec_engine $lower none] 0] + [lindex [victim_rc yvec_engine $upper none] 0])}]
  set ohm [expr {[$net getTotalResistance] - $wires}]
  if {$ohm <= 0} { error "extraction gave no resistance on [$cut getName]" }
  dict set via_r $cut $ohm
  puts [format "rc %-10s %7.2f ohm" [$cut getName] $ohm]
}

foreach level {yvec_engine yvec_top} {
  set layer_rc {}
  set directions {horizontal {0 0 0} vertical {0 0 0}}
  foreach layer $routing {
    set name [$layer getName]
    lassign [victim_rc $level $layer none] ohm
    set femtofarad 0.0
    set weights [expr {[dict exists $rc_wiring $level $name] ? [dict get $rc_wiring $level $name neighbour] : {none 1.0}}]
    set total_weight 0.0
    dict for {distance weight} $weights {
      set femtofarad [expr {$femtofarad + $weight * [lindex [victim_rc $level $layer $distance] 1]}]
      set total_weight [expr {$total_weight + $weight}]
    }
    if {abs($total_weight - 1.0) > 0.01} { error "neighbour shares of $name ($level) sum to $total_weight" }
    set femtofarad [expr {$femtofarad / $total_weight}]

    # A layer measured on a routed run takes its capacitance from there. On the engine's Metal2
    # the pattern read 9.7% above what extraction gives the routed wire (r19).
    if {[dict exists $rc_measured $level $name]} {
      set pattern $femtofarad
      set femtofarad [dict get $rc_measured $level $name capacitance_ff_um]
      puts [format "rc %-11s %-10s pattern %7.4f fF/um, measured %7.4f fF/um" $level $name $pattern $femtofarad]
    }
    dict set layer_rc $name [list $ohm $femtofarad]
    puts [format "rc %-11s %-10s %7.4f ohm/um %7.4f fF/um" $level $name $ohm $femtofarad]

    # Placement estimates take the mean of each direction, weighted by the level's own wire.
    if {[dict exists $rc_wiring $level $name]} {
      set length [dict get $rc_wiring $level $name length_um]
      set key [string tolower [$layer getDirection]]
      lassign [dict get $directions $key] sum_length sum_ohm sum_femtofarad
      dict set directions $key [list [expr {$sum_length + $length}] [expr {$sum_ohm + $length * $ohm}] \
        [expr {$sum_femtofarad + $length * $femtofarad}]]
    }
  }

  set wire_rc {}
  foreach key {horizontal vertical} prefix {h v} {
    lassign [dict get $directions $key] sum_length sum_ohm sum_femtofarad
    if {$sum_length <= 0} { error "no $key wire measured for $level" }
    lappend wire_rc $prefix [expr {$sum_ohm / $sum_length}] [expr {$sum_femtofarad / $sum_length}]
  }

  # The final stage's slow and fast SPEF files carry every capacitance times 1.12 and 0.88, the
  # spread of the kit's maximum and minimum rule sets. Estimates at those corners take the same
  # scale. Without it, global-route slack at the slow corner came out up to 0.4 ns better than
  # extracted slack on paths of long nets.
  set rc [open $out/rc_$level.tcl w]
  foreach {corner scale} {{} 1.0 slow 1.12 fast 0.88} {
    set option [expr {$corner eq "" ? "" : "-corner $corner "}]
    set indent [expr {$corner eq "" ? "" : "  "}]
    set opening "if {\[sta::find_scene $corner\] ne \"NULL\"} \{"
    if {$corner ne ""} { puts $rc $opening }
    dict for {name figures} $layer_rc {
      lassign $figures ohm femtofarad
      puts $rc [format "%sset_layer_rc %s-layer %s -resistance %.5g -capacitance %.5g" $indent $option $name \
        [sta::resistance_sta_ui $ohm] [sta::capacitance_sta_ui [expr {$femtofarad * $scale * 1e-15}]]]
    }
    if {$corner eq ""} {
      dict for {cut ohm} $via_r {
        puts $rc [format "set_layer_rc -via %s -resistance %.5g" [$cut getName] [sta::resistance_sta_ui $ohm]]
      }
    }
    foreach kind {-signal -clock} {
      set figures {}
      foreach {prefix ohm femtofarad} $wire_rc {
        lappend figures -${prefix}_resistance [format %.5g [sta::resistance_sta_ui $ohm]] \
          -${prefix}_capacitance [format %.5g [sta::capacitance_sta_ui [expr {$femtofarad * $scale * 1e-15}]]]
      }
      puts $rc "${indent}set_wire_rc $kind $option[join $figures]"
    }
    set closing "\}"
    if {$corner ne ""} { puts $rc $closing }
  }
  close $rc
}
odb::dbBlock_destroy $block

# CELL LISTS
set masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_* [$master getName]]} { lappend masters [$master getName] }
  }
}
set masters [lsort $masters]
proc matching {names patterns} {
  set result {}
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend result $name; break }
    }
  }
  return $result
}

set fill [matching $masters {sg13g2_fill_*}]
set decap [matching $masters {sg13g2_decap_*}]
set tie [matching $masters {sg13g2_tiehi sg13g2_tielo}]
set antenna [matching $masters {sg13g2_antennanp}]
set hold [matching $masters {sg13g2_dlygate4sd*}]
set clock_buffers [matching $masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set clock_inverters [matching $masters {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}]
set clock_gates [matching $masters {sg13g2_slgcp_1}]

# Cells that no tool may pick on its own:
#   clock gates, which only the RTL's wrapper instantiates,
#   latches, tristate drivers and the bus keeper, which the design has no use for,
#   the set-reset scan flop and the double-drive flop, which the platform keeps out,
#   physical cells, which only fill, decap and antenna repair place.
set dont_use [concat \
  [matching $masters {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_sdfbbp_* sg13g2_dfrbp_2}] \
  $fill $decap $antenna]
set dont_use [lsort -unique $dont_use]
set logic {}
foreach name $masters {
  if {[lsearch -exact $dont_use $name] < 0} { lappend logic $name }
}
foreach {list_name value} [list fill $fill decap $decap tie $tie hold $hold clock_buffers $clock_buffers \
    clock_inverters $clock_inverters clock_gates $clock_gates antenna $antenna] {
  if {[llength $value] == 0} { error "cell list $list_name is empty" }
}

set cells [open $out/cells.tcl w]
puts $cells "set cells_dont_use {$dont_use}"
puts $cells "set cells_logic {$logic}"
puts $cells "set cells_tie {$tie}"
puts $cells "set cells_tie_high {sg13g2_tiehi L_HI}"
puts $cells "set cells_tie_low {sg13g2_tielo L_LO}"
puts $cells "set cells_hold {$hold}"
puts $cells "set cells_clock_buffers {$clock_buffers}"
puts $cells "set cells_clock_inverters {$clock_inverters}"
puts $cells "set cells_clock_gates {$clock_gates}"
puts $cells "set cells_fill {$fill}"
puts $cells "set cells_decap {$decap}"
puts $cells "set cells_antenna {$antenna}"
puts $cells "set cells_flop sg13g2_dfrbpq_1"
puts $cells "set cells_scan_flop sg13g2_sdfrbpq_1"
close $cells

puts "FLOW-DONE tech"
