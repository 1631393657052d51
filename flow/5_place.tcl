# Detailed placement and design repair

source $::env(FLOW_DIR)/config.tcl
load_stage 4_global_place
read_constraints
set_layout_rules
set block [ord::get_db_block]

# Buffer the scan enable and repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Check that the scan enable now has a tree
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable getITerms]]
puts "flow: scan_en drives $scan_enable_loads pins at the port"
if {$scan_enable_loads > 64} {
  error "flow: scan_en has no buffer tree"
}

# Legalize
detailed_placement
check_placement
global_connect

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/5_place_setup.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/5_place_setup_ends.txt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
report_wns
report_tns
report_design_area

# Count cells and the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set summary [open $report_dir/5_place_summary.txt w]
puts $summary "revision $rev"
puts $summary "setup_wns_ps [format %.1f [expr {min(0, $worst)}]]"
puts $summary "setup_tns_ps [format %.1f $total]"
puts $summary "worst_slack_ps [format %.1f $worst]"
puts $summary "cells $cells"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $summary
puts "flow: worst slack [format %.1f $worst] ps, TNS [format %.1f $total] ps, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells"

save_stage 5_place
write_def $build_dir/5_place.def
