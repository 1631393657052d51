# Hand-off views

# Load one corner only. With several corners in one session the fast model takes
# the slow corner's clock-to-output, which hides hold misses at the top.
set corners [list $::env(VIEW_CORNER)]
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
source $::env(FLOW_DIR)/config.tcl
file mkdir $view_dir
load_stage $::env(FINAL)
read_spef $build_dir/$::env(FINAL).spef

# Read the mode's constraints behind the clock tree. For a timing model, leave out the
# input drivers, since the top gives its own and a driver here would count in every arc.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {$::env(VIEW_KIND) eq "lib"} {
  set source [open $::env(SDC_FILE)]
  set model_sdc $build_dir/views_${mode}_$::env(VIEW_CORNER).sdc
  set copy [open $model_sdc w]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_sdc $model_sdc
} else {
  read_sdc $::env(SDC_FILE)
}
set_propagated_clock [all_clocks]

# Write the timing model of this corner and mode
if {$::env(VIEW_KIND) eq "lib"} {
  set name jiaxing_sch_${mode}_$::env(VIEW_CORNER)
  write_timing_model -library_name $name -cell_name jiaxing_sch $view_dir/$name.lib
  puts "views: wrote $view_dir/$name.lib"
}

# Write the constraints with the port budgets resolved, and the abstract once
if {$::env(VIEW_KIND) eq "sdc"} {
  write_sdc -digits 3 $view_dir/jiaxing_sch_$mode.sdc
  puts "views: wrote $view_dir/jiaxing_sch_$mode.sdc"
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/jiaxing_sch.lef
    puts "views: wrote $view_dir/jiaxing_sch.lef"
  }
}
