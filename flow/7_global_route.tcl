# Global routing and timing repair on its wires

set corners {slow fast}
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage 6_cts
set_layout_rules
set_wire_rc -clock -layer M5

# Read the constraints with the wires estimated, for the registers' mean arrival and again for the loads
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Leave a quarter of each layer's tracks to pin access and detours
set_global_routing_layer_adjustment M2-M7 0.25

# Route, and stop on any overflow
global_route -congestion_report_file $report_dir/7_congestion.rpt

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Repair what the routes cost, and route the changes again.
# Setup is repaired 15 ps past zero, since detailed routing moved single port paths by up to 10 ps
# either way. A margin of 25 here cost the final revision 11 ps at its port paths once routed.
global_route -start_incremental
repair_design
repair_setup 15
repair_hold 5
detailed_placement
check_placement
global_connect
global_route -end_incremental

# Report timing on the final global routes
estimate_parasitics -global_routing
report_stage 7_global_route

save_stage 7_global_route
