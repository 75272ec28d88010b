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
set corners {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C}

foreach path [list $tech_lef $cell_lef $sram_lef $sram_dir/gds/$sram.gds $platform/setRC.tcl] {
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
puts $views "set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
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
# The figures are the platform's correlation result. Its file is evaluated in a safe interpreter
# that only records set_layer_rc and set_wire_rc, so nothing else in it can run.
set reader [interp create -safe]
$reader eval {
  set recorded {}
  proc set_layer_rc {args} { lappend ::recorded [linsert $args 0 set_layer_rc] }
  proc set_wire_rc {args} { lappend ::recorded [linsert $args 0 set_wire_rc] }
}
set source_file [open $platform/setRC.tcl]
$reader eval [read $source_file]
close $source_file
set recorded [$reader eval {set recorded}]
interp delete $reader
set wanted_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set wanted_vias {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set found {}
set rc [open $out/rc.tcl w]
foreach command $recorded {
  puts $rc $command
  set index [lsearch -exact $command -layer]
  if {$index < 0} { set index [lsearch -exact $command -via] }
  if {$index >= 0} { lappend found [lindex $command [expr {$index + 1}]] }
}
close $rc
# TopMetal1 and TopMetal2 carry no signal in the engine, and the top's signals on TopMetal1 are
# few. Without figures there the estimator falls back to the default wire RC.
foreach name [concat {Metal1 Metal2 Metal3 Metal4 Metal5} $wanted_vias] {
  if {[lsearch -exact $found $name] < 0} { error "setRC.tcl has no figure for $name" }
}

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
