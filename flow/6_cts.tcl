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
# Aim at 48 ps at the register pins, under the 60 ps limit at TT. An aim of 35 ps took 1,290 to
# 1,330 buffers in the final revision, over the 1,181 of release 1.1, and 45 ps took 940 to
# 1,190 (runs/clock_tree_spares.rst). The scan enable is held low, as in sign-off's functional
# mode, so that the tree builder spends no skew on the scan enable's paths to the clock gates.
# In the final revision the timing-driven builder split the leaves into clusters of 6 to 13
# flops and took 1,355 buffers; built without looking at the data paths, it took 1,184.
set cts_options {}
if {$rev eq "final"} {
  set cts_options -no_timing
}
set_case_analysis 0 [get_ports scan_en]
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 25 \
  -max_slew 48 \
  {*}$cts_options
unset_case_analysis [get_ports scan_en]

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
# A buffer of its own stands at the pins, fed by the net two levels above the nearest leaf
# buffer: the net that feeds the driver of that leaf's own net. The SRAM asks 50 ps of hold at
# its inputs. Fed beside the leaf buffer, its buffer of 30 ps clocked it 15 to 35 ps after the
# flops that write it, and hold repair put two or three buffers on each input (2,013 in the
# final revision). Two levels up it is clocked with those flops or a little before them; its
# inputs had over 100 ps of setup at SS to spare, and its outputs' paths gain the same.
set sram_levels_up 2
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
  for {set level 0} {$level < $sram_levels_up} {incr level} {
    set feed_driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed_driver [$iterm getInst]
      }
    }
    if {$feed_driver eq "" || ![regexp {^BUFx} [[$feed_driver getMaster] getName]]} {
      error "flow: the net [$feed getName] above leaf [$nearest getName] has no buffer as its driver"
    }
    set feed [[$feed_driver findITerm A] getNet]
  }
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

# Order the scan chains along the clock tree.
# Placement stitched the chains by place alone, so that neighbours in a chain often hang on
# different leaves of the tree, and each such link needs hold buffers for the skew and the
# derates of the branches that the two flops don't share. Behind the tree, each chain passes
# through the flops of one clock net before it moves on to the next, and the nets follow the
# strips of the placement stitch. The chains keep their count, their balance and their ports.
proc scan_clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# The cell that drives a net, looking through buffers and inverters: an instance, or a port's name
proc scan_source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_scan_chains {block chain_count record} {
  # The chains as placement stitched them: each flop's SI comes from the QN of the one before
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lappend flops $inst
  }
  # Keep the reset synchronizer's two stages next to each other, first stage first,
  # so that the first stage feeds nothing but the second
  set first_stage ""
  set second_stage ""
  foreach inst $flops {
    if {[scan_source_of [[$inst findITerm D] getNet]] eq "rst_n"} {
      set first_stage $inst
    }
  }
  foreach inst $flops {
    if {$first_stage ne "" && [scan_source_of [[$inst findITerm D] getNet]] eq $first_stage} {
      set second_stage $inst
    }
  }
  if {$first_stage eq "" || $second_stage eq ""} {
    error "flow: the reset synchronizer's two stages were not found"
  }
  puts "flow: scan order keeps [$first_stage getName] then [$second_stage getName]"

  # The head of each chain, the net from scan_in[k] through its port buffer,
  # and its tail, the scan_out buffer
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start_flop ""
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {$start_flop eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          set start_flop $inst
          break
        }
        if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$start_flop ne ""} break
      if {$next eq ""} {
        error "flow: scan_in\[$chain\] reaches no SI pin through buffers"
      }
      set net $next
    }
    lappend heads $net
    set tail [$block findInst "scan_out_buffer_$chain"]
    if {$tail eq "NULL"} {
      error "flow: scan_out_buffer_$chain is missing"
    }
    lappend tails $tail
  }

  # Units to order: each flop, with the synchronizer pair as one
  set units {}
  foreach inst $flops {
    if {$inst eq $second_stage} continue
    lassign [scan_center $inst] x y
    set members [expr {$inst eq $first_stage ? [list $first_stage $second_stage] : [list $inst]}]
    lappend units [list $members [[scan_clock_net $inst] getName] $x $y]
  }

  # Clock nets, with their flops and centres
  set nets {}
  foreach unit $units {
    lassign $unit members net x y
    dict lappend nets $net $unit
  }
  set groups {}
  dict for {net members} $nets {
    set sx 0
    set sy 0
    foreach unit $members {
      incr sx [lindex $unit 2]
      incr sy [lindex $unit 3]
    }
    set n [llength $members]
    lappend groups [list $net [expr {$sx / $n}] [expr {$sy / $n}] $members]
  }
  puts "flow: scan flops hang on [llength $groups] clock nets"

  # Fill 16 strips of equal count from west to east with whole clock nets in order of their
  # centres, splitting a net only where a strip is full
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 0]]
  }
  set strips {}
  set strip {}
  set filled 0
  set chain 0
  foreach group [lsort -integer -index 1 $groups] {
    lassign $group net gx gy members
    foreach unit [lsort -integer -index 2 $members] {
      lappend strip [list $net $gx $gy $unit]
      incr filled [llength [lindex $unit 0]]
      if {$chain < $chain_count - 1 && $filled >= ($chain + 1) * $total / $chain_count} {
        lappend strips $strip
        set strip {}
        incr chain
      }
    }
  }
  lappend strips $strip
  if {[llength $strips] != $chain_count} {
    error "flow: [llength $strips] scan strips formed, not $chain_count"
  }

  # In each strip, the chain runs south through the nets whose centres lie in the west half
  # and back north through the others, one net at a time, so that both ends stay near the
  # scan pins on the north edge.
  set report [open $record w]
  set lengths {}
  set links 0
  set crossings 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lindex $strips $chain]
    set xs [lsort -integer [lmap entry $strip { lindex $entry 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set strip_groups {}
    foreach entry $strip {
      lassign $entry net gx gy unit
      dict lappend strip_groups [list $net $gx $gy] $unit
    }
    set west {}
    set east {}
    dict for {key members} $strip_groups {
      if {[lindex $key 1] < $middle} {
        lappend west [list {*}$key [lsort -integer -decreasing -index 3 $members]]
      } else {
        lappend east [list {*}$key [lsort -integer -index 3 $members]]
      }
    }
    set order {}
    foreach group [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -index 2 $east]] {
      foreach unit [lindex $group 3] {
        lappend order {*}[lindex $unit 0]
      }
    }

    # Stitch: the head net, the flops, the scan_out buffer
    set previous [lindex $heads $chain]
    set previous_clock ""
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set clock [scan_clock_net $inst]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        incr crossings
      }
      set previous_clock $clock
      incr links
    }
    set tail [lindex $tails $chain]
    set tail_input [$tail findITerm A]
    $tail_input disconnect
    $tail_input connect $previous
    lassign [scan_center [lindex $order end]] x y
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED
    lappend lengths [llength $order]
    puts $report "chain $chain length [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order {
      puts $report "  [string map {\\ {}} [$inst getName]]"
    }
  }
  close $report

  # Remove the buffers that now drive nothing, those that placement put on old links
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
        odb::dbNet_destroy $input_net
      }
      incr removed
      set again 1
    }
  }
  puts "flow: removed $removed buffers left without loads"
  puts "flow: ordered $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops along the tree; $crossings of $links links change clock net"
}

order_scan_chains $block 16 $report_dir/scan_chains_cts.txt
detailed_placement

# Read the constraints again, now that port delays count from the registers' mean arrival.
# The wires are estimated before, for the mean, and after, for the loads that the constraints set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency

# Repair setup, then hold at both corners to a margin of 5 ps
repair_setup 0
repair_hold 5
detailed_placement
check_placement
global_connect

# Report timing behind the tree
estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
write_def $build_dir/6_cts.def
