# Timing repair on the routed layout

set corners {slow fast}
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage 9_finish
set_layout_rules
set block [ord::get_db_block]

# Take sign-off's extraction of each corner where ECO_SPEF_DIR holds it, else extract here
set spef_names {slow {SS WC} fast {FF BC}}
set spef_files {}
foreach corner $corners {
  if {![info exists ::env(ECO_SPEF_DIR)] || $::env(ECO_SPEF_DIR) eq ""} break
  foreach name [dict get $spef_names $corner] {
    set path [file join $::env(ECO_SPEF_DIR) $name.spef]
    if {[file readable $path]} {
      dict set spef_files $corner $path
      break
    }
  }
}
if {[dict size $spef_files] != [llength $corners]} {
  puts "flow: no sign-off parasitics given, extracting here"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/10_eco_before.spef
  foreach corner $corners {
    dict set spef_files $corner $build_dir/10_eco_before.spef
  }
}

# Read the constraints behind the parasitics, and the parasitics again for the loads they set
proc read_parasitics {files} {
  dict for {corner path} $files {
    puts "flow: reading $path for the $corner corner"
    read_spef -corner $corner $path
  }
}
read_parasitics $spef_files
set ::clock_tree_built 1
read_constraints
read_parasitics $spef_files
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup, then hold, on the extracted wires, each only where it misses its margin.
# Setup is repaired to 36 ps. The flow's worst setup at SS now reads within 1 ps of sign-off's
# and its ends between registers about 8 ps below ("Flow timing against sign-off on the
# routed base layout"), so 36 ps here aims at the +40.6 and +32.5 ps of release 1.1.
# Hold is repaired to 7 ps, 2 ps past its 5 ps margin, since routing the new buffers took up
# to 2 ps from their ends.
# Hold at the port registers moves once the wires are extracted, since the port budgets count
# from the register nearest the mean clock arrival, and that register changes with the wires.
remove_fillers
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
set setup_worst [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
if {$setup_worst < 36} {
  repair_setup 36
}

# Repair the SRAMs' input hold 5 ps further, with their clock pins' hold uncertainty raised
# from 8 to 13 ps for the repair alone. The flow reads that hold 3 to 4 ps better than
# sign-off, from its extraction and the SRAM clock buffers' delay ("Flow timing against
# sign-off on the routed base layout"): +8.7 ps against sign-off's +4.6 ps at the worst end
# of the final revision at a80aba4.
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] -filter "direction == input"] {
  if {[regexp {/(wclk|rclk)$} [get_full_name $pin]]} {
    lappend sram_clock_pins $pin
  }
}
set_clock_uncertainty -hold 13 $sram_clock_pins
if {[sta::worst_slack -min] < 5} {
  repair_hold 7
}
unset_clock_uncertainty -hold $sram_clock_pins

# Legalize the new and resized cells alone.
# Every cell that the repair left as it was is locked, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins changed or moved, and route those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "flow: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route \
  -output_drc $report_dir/10_eco_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7

# Check the routes, and stop on any violation
set violations [check_routes 10_eco]
if {$violations > 0} {
  save_stage 10_eco_failed
  error "flow: the repair's routing left $violations violations"
}

# Fill the rows again and write the final views
write_final_views 10_eco

# Report timing on the layout's own extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/10_eco.spef
}
report_stage 10_eco
