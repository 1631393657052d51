# Clock tree and timing repair

set corners {slow fast}
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage 5_place
read_constraints
set_layout_rules
set block [ord::get_db_block]

# Put a buffer on every data port, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement

# Price clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock net.
# The tree builder would give them a macro tree of their own, clocked well before the flops.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $clock_net} {
      error "flow: [$inst getName]/$name is not on the clock net"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}
puts "flow: took [llength $sram_clock_pins] SRAM clock pins off the clock net"

# Build the tree.
# Aim at 35 ps at the register pins, well under the 60 ps limit at TT: with an aim of 50,
# leaves whose wires run over an SRAM column reached 51 ps once routed.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 25 \
  -max_slew 35

# Find the leaf buffers of the free-running tree, those not behind a clock gate
set free_nets [list $clock_net]
set leaf_buffers {}
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  foreach iterm [[lindex $free_nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    lappend free_nets $net
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend leaf_buffers $inst
        break
      }
    }
  }
}
puts "flow: [llength $leaf_buffers] leaf buffers of the free-running tree"

# Hang each SRAM's clock pins on the register tree.
# A buffer of its own stands at the pins, fed by the same net as the nearest leaf buffer,
# so that the SRAM is clocked with the flops around it.
set sram_feeds {}
foreach {read_pin write_pin} $sram_clock_pins {
  set sram [$read_pin getInst]
  set box [$read_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach leaf $leaf_buffers {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  dict incr sram_feeds [$feed getName]
  $read_pin connect $feed
  $write_pin connect $feed
  set name [string map {\\ {} . _ [ _ ] _} [$sram getName]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
    -load_pins [list [$read_pin getName] [$write_pin getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
}
puts "flow: hung [expr {[llength $sram_clock_pins] / 2}] SRAMs on the register tree"

# Give each net that now feeds SRAM clock buffers the root's driver.
# The tree sized these drivers for leaf buffers of 0.55 fF, and each SRAM buffer adds 2.4 fF:
# six on one net of the base revision made 51 ps at its leaf registers at TT, against 60.
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
dict for {name count} $sram_feeds {
  set driver ""
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "flow: the net $name that feeds SRAM clock buffers has no buffer as its driver"
  }
  puts "flow: $name feeds $count SRAMs; [$driver getName] from [[$driver getMaster] getName] to BUFx16f_ASAP7_75t_L"
  $driver swapMaster $root_master
}
detailed_placement

# Read the constraints again, now that port delays count from the registers' mean arrival.
# The wires are estimated before, for the mean, and after, for the loads that the constraints set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect

# Report timing behind the tree
estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
write_def $build_dir/6_cts.def
