# Proves in functional mode that the asynchronous core reset reaches no SRAM pin and no engine
# reset pin without passing a clocked register. Levels and netlists come from the environment.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(LEVEL)
set netlist $::env(NETLIST)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
if {$level eq "yvec_top"} {
  read_liberty $::env(ENGINE_LIB)
}
read_verilog $netlist
link_design $level

# Asynchronous clear and preset arcs are left out of timing by default, so the reset
# would otherwise never reach a register output.
set sta_preset_clear_arcs_enabled 1
set test_value [expr {$mode eq "shift" ? 1 : 0}]
if {[llength [get_ports -quiet test_mode]] == 1} {
  set_case_analysis $test_value [get_ports test_mode]
}

# ENDPOINTS
if {$level eq "yvec_top"} {
  set endpoints [get_pins -quiet u_engine*/rst_core_n]
  set expected 4
} else {
  set endpoints [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] -filter "direction == input"]
  set expected [expr {2 * 218}]
}
if {[llength $endpoints] != $expected} {
  puts "reset-paths FAIL: found [llength $endpoints] endpoints on $level, expected $expected"
  exit 1
}

# PATHS
set reset_port [get_ports rst_core_n]
set failures 0
foreach pin $endpoints {
  set paths [find_timing_paths -from $reset_port -to $pin -unconstrained -path_delay max]
  if {[llength $paths] > 0} {
    incr failures
    if {$failures <= 10} {
      puts "reset-paths: rst_core_n reaches [get_full_name $pin] with no register between"
    }
  }
}
if {$failures > 0} {
  puts "reset-paths FAIL: $failures of [llength $endpoints] endpoints on $level in $mode mode"
  exit 1
}
puts "reset-paths PASS: none of [llength $endpoints] endpoints on $level is reached from rst_core_n in $mode mode"
