yosys -import
set top $::env(LEVEL)
set out $::env(LEVEL_DIR)
source $::env(TECH_DIR)/views.tcl
source $::env(TECH_DIR)/cells.tcl
file mkdir $out/reports

# SOURCES
# Kit cells that the RTL instantiates (the SRAM and the clock gate) come in as black boxes
# from their Liberty views.
read_liberty -lib $cell_lib(slow)
read_liberty -lib $sram_lib(slow)

# The engine is hardened once and placed as a macro, so the top keeps it as a black box. The
# engine is elaborated on its own (with its default LANES), emptied, and the file that defines
# it is left out of the top's sources, so that the top's instances bind to the black box.
set rtl_files $::env(RTL_FILES)
if {$top == "yvec_top"} {
  read_slang --top yvec_engine --ignore-initial {*}$::env(ENGINE_RTL_FILES)
  blackbox yvec_engine
  set top_files {}
  foreach path $rtl_files {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*module\s+yvec_engine\M} $text]} { lappend top_files $path }
  }
  set rtl_files $top_files
}

set slang_args [list --top $top --ignore-initial]
if {$top == "yvec_engine"} {
  lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# COARSE SYNTHESIS
# Adders and multipliers map with Kogge-Stone carry trees and without Booth recoding. On the
# engine this met 7.5 ns at placement where the default ripple carry with Booth recoding
# missed by 0.5 ns, for 11% more cells.
synth -top $top -flatten -run :fine
opt_clean -purge

techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -run fine:check -noabc
opt_clean -purge

# Registers are named after the RTL signal they hold, so that equivalence and scan scripts
# can match them by name.
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

# FLOPS
# Every kit flop has RESET_B, so a flop without reset maps onto sg13g2_dfrbpq_1 with the reset
# tied off. Scan flops replace them after the floorplan.
set flop_dont_use {}
foreach cell [concat $cells_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}] {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$flop_dont_use
opt

# LOGIC MAPPING
# ABC's own default script gives slow logic on this kit. flow/abc.script maps with the slow
# corner's delays at the clock_core period and sizes as it goes.
set period_ps [expr {int($::env(SYNTH_PERIOD_NS) * 1000)}]
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set logic_dont_use {}
foreach cell $cells_dont_use {
  lappend logic_dont_use -dont_use $cell
}
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib(slow) {*}$logic_dont_use \
  -D $period_ps -constr $out/abc.constr

setundef -zero
splitnets
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell {*}$cells_tie_high -locell {*}$cells_tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

# RESULTS
# The cell count leaves out ABC's buffers, which the floorplan removes, and the tie cells.
tee -q -o $out/reports/synth_stat.log stat -liberty $cell_lib(slow) -liberty $sram_lib(slow)
tee -q -o $out/reports/synth_stat.json stat -json -liberty $cell_lib(slow) -liberty $sram_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

package require json
set handle [open $out/reports/synth_stat.json]
set stat [dict get [json::json2dict [read $handle]] modules \\$top]
close $handle
set counts [dict get $stat num_cells_by_type]
set total 0
set buffers 0
set ties 0
set flops 0
set macros 0
dict for {type count} $counts {
  incr total $count
  if {[string match sg13g2_buf_* $type]} { incr buffers $count }
  if {[lsearch -exact $cells_tie $type] >= 0} { incr ties $count }
  if {[string match sg13g2_*df* $type]} { incr flops $count }
  if {![string match sg13g2_* $type]} { incr macros $count }
}
set summary [open $out/synth_stat.txt w]
puts $summary "level $top"
if {$top == "yvec_engine"} { puts $summary "lanes $::env(LANES)" }
puts $summary "cells_without_buffers_and_ties [expr {$total - $buffers - $ties - $macros}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "flops $flops"
puts $summary "macros_and_blocks $macros"
puts $summary "area_um2 [dict get $stat area]"
puts $summary "cells_by_type"
dict for {type count} $counts {
  puts $summary "  $type $count"
}
close $summary

puts "FLOW-DONE synth"
