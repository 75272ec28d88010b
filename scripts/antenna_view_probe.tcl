source $::env(TECH_DIR)/views.tcl
set_thread_count $::env(THREADS)
foreach lef [list $tech_lef $cell_lef $sram_lef $::env(ENGINE_LEF)] {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# ENGINE PINS AS READ
set master [[ord::get_db] findMaster yvec_engine]
if {$master eq "NULL"} { error "no yvec_engine master in $::env(ENGINE_LEF)" }
set inputs 0
set modelled 0
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} { continue }
  incr inputs
  if {[$mterm hasDefaultAntennaModel]} { incr modelled }
}
puts "engine input pins: $inputs, with a gate model: $modelled"
if {$modelled == 0} { error "the engine view gives no gate area, so check_antennas never looks behind its pins" }

# CHECK
set count [check_antennas -report_file $::env(REPORT)]
puts "violating nets $count"
puts "PROBE-DONE"
