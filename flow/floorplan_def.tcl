# DEF of the floorplan with the synthesized netlist, before taps, scan flops and placement

source $::env(FLOW_DIR)/config.tcl
load_stage 1_floorplan

# Write it for the check of the starting utilization
write_def $build_dir/1_floorplan.def
puts "flow: wrote $build_dir/1_floorplan.def"
