source $::env(TECH_DIR)/views.tcl
set level_dir $::env(LEVEL_DIR)
set mode $::env(MODE)
set corners {slow typ fast}

# CORNERS
# All three corners are loaded, so each budget refers to the register nearest the mean clock
# arrival at every corner. Sign-off reads one corner per session and may pick another
# register at the fast corner, which moves the reference by a few picoseconds.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $sram_lib($corner)
  foreach macro_lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $macro_lib]
  }
}
read_db $level_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $level_dir/final_$corner.spef
}

# MODE CONSTRAINTS
# Sourced from the project root with propagated clocks, as the sign-off command reads them.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
eval [exec python3 flow/handoff_config.py $::env(SIGNOFF_CONFIG)]
foreach file [dict get $signoff_modes $mode] {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

write_sdc -no_timestamp -digits 6 $::env(OUT)

# MEAN CLOCK ARRIVAL
# The budgets count from these arrivals, which a timing model of the block cannot give. They
# are appended as comments for whoever times the block by its Liberty view.
set handle [open $::env(OUT) a]
puts $handle "# Port budgets count from the mean clock arrival at the registers (ns):"
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set means {}
  foreach corner $corners {
    lappend means $corner [format %.4f [mean_clock_arrival [get_full_name $clock] $corner]]
  }
  puts $handle "# mean_clock_arrival [get_full_name $clock] $means"
}
close $handle
puts "HANDOFF-DONE sdc $mode"
