# Steps shared by the stages behind the clock tree

# Write a stage's worst paths and a summary of its timing, cells and area.
# Stops the flow when the SLVT share passes the specification's 32% or scan_en has lost its tree.
proc report_stage {stage} {
  global report_dir rev corners
  set block [ord::get_db_block]

  # Hold the scan enable low, as the functional mode does at sign-off.
  # The stages leave it free, so that the repairs see the scan paths. Its own paths would then be
  # timed at the functional period, which no sign-off mode does, and read as the worst setup ends.
  set_case_analysis 0 [get_ports scan_en]

  # Worst paths of the functional mode
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/${stage}_setup.txt
  report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $report_dir/${stage}_setup_ends.txt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/${stage}_hold.txt
  report_checks -path_delay min -group_path_count 50 -format end -digits 1 > $report_dir/${stage}_hold_ends.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt

  # Note the functional slack
  set setup_worst [sta::worst_slack -max]
  set setup_total [sta::total_negative_slack -max]
  set hold_worst [sta::worst_slack -min]
  set hold_total [sta::total_negative_slack -min]
  set slack {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set slack $corner setup [sta::worst_slack_scene $scene max]
    dict set slack $corner hold [sta::worst_slack_scene $scene min]
  }

  # Time hold again with the scan enable free, as in scan shift, and keep the worse of the two modes
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/${stage}_hold_shift.txt
  set hold_worst [expr {min($hold_worst, [sta::worst_slack -min])}]
  set hold_total [expr {min($hold_total, [sta::total_negative_slack -min])}]
  foreach corner $corners {
    set shift_hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    dict set slack $corner hold [expr {min([dict get $slack $corner hold], $shift_hold)}]
  }

  # Count cells, the SLVT share and the cell area, without taps and fill
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set slvt_share [expr {100.0 * $slvt / $cells}]
  set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]

  # Write the summary
  set summary [open $report_dir/${stage}_summary.txt w]
  puts $summary "revision $rev"
  puts $summary "setup_wns_ps [format %.1f [expr {min(0, $setup_worst)}]]"
  puts $summary "setup_tns_ps [format %.1f $setup_total]"
  puts $summary "hold_wns_ps [format %.1f [expr {min(0, $hold_worst)}]]"
  puts $summary "hold_tns_ps [format %.1f $hold_total]"
  foreach corner $corners {
    puts $summary "setup_slack_${corner}_ps [format %.1f [expr {1e12 * [dict get $slack $corner setup]}]]"
    puts $summary "hold_slack_${corner}_ps [format %.1f [expr {1e12 * [dict get $slack $corner hold]}]]"
  }
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $area]"
  puts $summary "slvt_share_pct [format %.1f $slvt_share]"
  puts $summary "scan_en_port_loads $scan_enable_loads"
  close $summary
  puts "flow: $stage: setup WNS [format %.1f $setup_worst] ps, TNS [format %.1f $setup_total] ps,\
    hold WNS [format %.1f $hold_worst] ps, [format %.1f $slvt_share]% SLVT of $cells cells, [format %.1f $area] um2"

  if {$slvt_share > 32.0} {
    error "flow: the SLVT share is [format %.1f $slvt_share]%, over the specification's 32%"
  }
  if {$scan_enable_loads > 64} {
    error "flow: scan_en drives $scan_enable_loads pins at the port, with no buffer tree"
  }
}

# Check the routes against the rules, and return the count of violations
proc check_routes {stage} {
  global report_dir
  drt::check_drc -output_file $report_dir/${stage}_drc_check.rpt
  set file [open $report_dir/${stage}_drc_check.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
  puts "flow: $stage: $violations routing violations"
  return $violations
}

# Fill every gap in the rows, and save the stage with its DEF and netlist.
# Decap cells are left out, since placed after routing they can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
proc write_final_views {stage} {
  global build_dir fill_cells
  filler_placement $fill_cells
  check_placement
  global_connect
  save_stage $stage
  write_def $build_dir/$stage.def
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build_dir/$stage.v
}
