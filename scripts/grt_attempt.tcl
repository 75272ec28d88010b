# Global routes of a checkpoint made again with one change, for the correlation check to time.
# The netlist and placement stay those of the checkpoint.
source $::env(TECH_DIR)/views.tcl
source $::env(TECH_DIR)/cells.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {[info exists ::env(ENGINE_LEF)]} { read_lef $::env(ENGINE_LEF) }
read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]
set_thread_count $::env(THREADS)

# LAYERS AS IN THE FLOW
if {$level eq "yvec_engine"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
} else {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.25
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
}

# VARIANT
switch $::env(VARIANT) {
  pin_access {
    # The detailed router's access points become the global router's pin positions.
    pin_access
    global_route -congestion_iterations 10 -allow_congestion
  }
  cugr {
    global_route -use_cugr -allow_congestion
  }
  fastroute {
    global_route -congestion_iterations 10 -allow_congestion
  }
  default { error "unknown variant $::env(VARIANT)" }
}
write_db $::env(OUTPUT)
puts "attempt $::env(VARIANT) done"
