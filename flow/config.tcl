# Layout settings shared by the stages

set platform $::env(FLOW_HOME)/platforms/asap7
set rev $::env(REV)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Read the technology, the LVT and SLVT cells and the SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# Read the slow corner, or the corners that a stage names before it sources this file.
# Cells come first, since the SRAM's Liberty is in ns. The SRAM has a typical view only,
# so every corner takes that one.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty {*}$scene $platform/lib/NLDM/fakeregfile_32x46.lib
}

# Repair hold to a margin, in ps. A make include may name a file of hooks in LAYOUT_HOOKS,
# which can give the router's own hold repair in place of this one.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

# Repair setup to a margin, in ps, with the scan enable held low.
# Sign-off times setup with scan_en at 0, and in shift at 10 ns, so the scan enable's own
# paths at the functional period are no target. Left free, they were the worst setup ends.
proc repair_setup {margin} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $margin
  unset_case_analysis [get_ports scan_en]
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Load the previous stage
proc load_stage {name} {
  global build_dir
  puts "flow: reading $build_dir/$name.odb"
  read_db $build_dir/$name.odb
}

# Read the functional constraints, with the scan enable left free
# so that repair also sees the shift paths through the clock gates.
# Behind the clock tree, port delays count from the registers' mean arrival.
proc read_constraints {} {
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Set wire parasitics and barred cells
proc set_layout_rules {} {
  global platform
  source $platform/setRC.tcl
  set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Write the stage
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "flow: wrote $build_dir/$name.odb"
}

# The monitor keep-out and its access patch, in microns, from the die
# The keep-out is 24 x 24 um, centred at 35% of the width from the west edge and at half
# the height. The access patch is a 4 x 4 um square in its south-east quarter, at its east
# edge and 8 um above its south edge, where the block's M5 to M7 wiring was thinnest. It is
# kept free of the block's signal and clock wiring, so that the chip can drop via stacks to
# the monitor from above, and it holds a VDD and VSS pair of M5 and of M6 straps.
proc monitor_keepout {die_width die_height} {
  set size 24.0
  set x [expr {0.35 * $die_width - $size / 2}]
  set y [expr {0.5 * $die_height - $size / 2}]
  return [list $x $y [expr {$x + $size}] [expr {$y + $size}]]
}

proc monitor_access {die_width die_height} {
  set size 4.0
  lassign [monitor_keepout $die_width $die_height] x0 y0 x1 y1
  set y [expr {$y0 + 8.0}]
  return [list [expr {$x1 - $size}] $y $x1 [expr {$y + $size}]]
}
