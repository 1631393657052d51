# Synthesis of jiaxing_sch

# Read the settings, given as key=value words
set options [dict create threads 8 groups "" leak_price 0.04 slvt_max 0.32 stages ""]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, found '$word'"
  }
  dict set options $key $value
}
foreach key {rev files sdc out} {
  if {![dict exists $options $key]} {
    error "synth.tcl: $key= is missing"
  }
}
foreach {key value} $options { set $key $value }
set file_list $files
set out_dir $out
if {$rev ni {base final}} {
  error "synth.tcl: revision must be base or final, not '$rev'"
}
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir $out_dir/reports
set_thread_count $threads
puts "synth: revision $rev, $threads threads, leakage price $leak_price, groups [expr {$groups eq "" ? "as the RTL sets" : $groups}]"

# Read the slow libraries, LVT and SLVT, then the SRAM, whose Liberty is in ns
set libs {}
foreach vt {L SL} {
  set tag [string map {L LVT SL SLVT} $vt]
  lappend libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
lappend libs $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_32x46.lef

# Bar flops without a scan twin, latches, scan flops and the platform's congested sizes
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Keep every register, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $leak_price]

# Give each constant output its own tie cell, which scan stitching replaces
set_tie_cells -per_port

# Optimize across units, then group the cells back into them for counting
set_keep_hierarchy -all -across

# Read the design, with paths in the file list relative to the working folder
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend files [file join [pwd] $line]
}
close $handle
puts "synth: [llength $files] source files from $file_list"
if {$rev eq "final"} {
  read_rtl -define JIAXING_FINAL=1
}
if {$groups ne ""} {
  read_rtl -parameter G=$groups
}
read_rtl -top jiaxing_sch {*}$files
link_design jiaxing_sch

# Constrain the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# Keep the inner stages for the equivalence check when asked; the netlist is the same
if {$stages ne ""} {
  synthesize -stages $stages
} else {
  synthesize
}
write_netlist -flat -paths $out_dir/synth.v

# Report
report_results > $out_dir/reports/synth_results.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_cell_usage > $out_dir/reports/synth_cells_by_module.txt
report_design_area > $out_dir/reports/synth_area.txt
puts "synth: wrote $out_dir/synth.v"

# Count cells by unit, the first u_ instance on each cell's path in the flat netlist
set counts [dict create]
set total 0
set total_slvt 0
set total_registers 0
set handle [open $out_dir/synth.v]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {$cell eq "jiaxing_sch"} continue
  set unit top
  if {[regexp {^((?:[^.]*\.)*?u_[^.]*)\.} $name -> path]} {
    regsub -all {\[[0-9]+\]} $path {[*]} unit
  }
  set kind logic
  if {![string match *_ASAP7_75t_* $cell]} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF)} $cell]} {
    set kind register
  }
  dict incr counts "$unit $kind"
  if {$kind eq "macro"} continue
  dict incr counts "$unit cells"
  incr total
  if {$kind eq "register"} { incr total_registers }
  if {[string match *_ASAP7_75t_SL $cell]} {
    dict incr counts "$unit slvt"
    incr total_slvt
  }
}
close $handle

set units [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
set report [open $out_dir/reports/cells_by_unit.txt w]
puts $report [format "%-32s %9s %9s %9s %7s" unit cells registers slvt macros]
foreach unit $units {
  set row {}
  foreach kind {cells register slvt macro} {
    if {[dict exists $counts "$unit $kind"]} {
      lappend row [dict get $counts "$unit $kind"]
    } else {
      lappend row 0
    }
  }
  puts $report [format "%-32s %9d %9d %9d %7d" $unit {*}$row]
}
set share [expr {$total ? double($total_slvt) / $total : 0.0}]
puts $report [format "%-32s %9d %9d %9d" total $total $total_registers $total_slvt]
puts $report [format "SLVT share %.1f%% of %d standard cells, limit %.1f%%" [expr {100 * $share}] $total [expr {100 * $slvt_max}]]
close $report
puts "synth: $total standard cells, $total_registers registers, SLVT [format %.1f [expr {100 * $share}]]%"
if {$share > $slvt_max} {
  error "synth: SLVT share [format %.1f [expr {100 * $share}]]% is above [format %.1f [expr {100 * $slvt_max}]]%"
}
