source $::env(FLOW_DIR)/common.tcl

read_views [list $::env(ENGINE_LEF)]
read_db $level_dir/clock_routed.odb

# EXTRACTION
# The final stage's rules, and its scaling of coupling and ground capacitance for the slow
# and fast corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $level_dir/clock_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $level_dir/clock_fast.spef
