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

# Read the slow corner, cells first since the SRAM's Liberty is in ns
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# Load the previous stage
proc load_stage {name} {
  global build_dir
  puts "flow: reading $build_dir/$name.odb"
  read_db $build_dir/$name.odb
}

# Read the functional constraints, with the scan enable left free
# so that repair also sees the shift paths through the clock gates.
proc read_constraints {} {
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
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
