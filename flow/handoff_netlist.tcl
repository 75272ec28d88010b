read_db $::env(ODB)
set level [[ord::get_db_block] getName]
set out_dir $::env(OUT_DIR)

# Fill cells hold no device, so neither netlist lists them.
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} { lappend fill [$master getName] }
  }
}

write_verilog -remove_cells $fill $out_dir/$level.v
write_verilog -include_pwr_gnd -remove_cells $fill $out_dir/${level}_pg.v
puts "HANDOFF-DONE netlist $level"
