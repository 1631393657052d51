# Steps shared by the stages behind the clock tree

# Write a stage's worst paths and a summary of its timing, cells and area.
# Stops the flow when the SLVT share passes the specification's 32% or scan_en has lost its tree.
proc report_stage {stage} {
  global report_dir rev corners
  set block [ord::get_db_block]

  # Worst paths
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/${stage}_setup.txt
  report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $report_dir/${stage}_setup_ends.txt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/${stage}_hold.txt
  report_checks -path_delay min -group_path_count 50 -format end -digits 1 > $report_dir/${stage}_hold_ends.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt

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
  puts $summary "setup_wns_ps [format %.1f [expr {min(0, [sta::worst_slack -max])}]]"
  puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.1f [expr {min(0, [sta::worst_slack -min])}]]"
  puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $summary "setup_slack_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]"
    puts $summary "hold_slack_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]"
  }
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $area]"
  puts $summary "slvt_share_pct [format %.1f $slvt_share]"
  puts $summary "scan_en_port_loads $scan_enable_loads"
  close $summary
  puts "flow: $stage: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -min]] ps, [format %.1f $slvt_share]% SLVT of $cells cells, [format %.1f $area] um2"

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
