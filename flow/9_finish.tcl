# Fill and final views

set corners {slow fast}
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage 8_route
set_layout_rules

# Fill the rows and write the final views
write_final_views 9_finish

# Report timing on extracted wires, with the constraints read behind them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_finish.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_finish.spef
}
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_finish.spef
}
report_stage 9_finish
