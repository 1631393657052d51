# Detailed routing

set corners {slow fast}
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage 7_global_route
set_layout_rules

# Read the constraints with the wires estimated, for the registers' mean arrival and again for the loads
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing

# Route
detailed_route \
  -output_drc $report_dir/8_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1

# Cure antenna violations, if the rules find any, and route again
set antenna_nets [check_antennas -report_file $report_dir/8_route_antenna.txt]
if {$antenna_nets > 0} {
  repair_antennas
  detailed_route \
    -output_drc $report_dir/8_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7
  set antenna_nets [check_antennas -report_file $report_dir/8_route_antenna.txt]
}
puts "flow: $antenna_nets nets break the antenna rules"

# Check the routes against the rules, and stop on any violation
set violations [check_routes 8_route]
if {$violations > 0 || $antenna_nets > 0} {
  save_stage 8_route_failed
  error "flow: routing left $violations violations and $antenna_nets antenna nets"
}

# Save before extraction, which drops the router's patches
save_stage 8_route
write_def $build_dir/8_route.def

# Report timing on extracted wires, read at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_route.spef
}
report_stage 8_route
