# ERROR_INPUTS register on the routed layout

set corners {slow fast}
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/report.tcl
set stage 11_error_inputs
puts "flow: reading $::env(START_DB)"
read_db $::env(START_DB)
set_layout_rules
set db [ord::get_db]
set block [ord::get_db_block]

# Note each cell's master and place in the start layout
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
set start [snapshot]

# Time the layout on its own extraction, with the constraints read behind the wires
proc time_extracted {spef} {
  global corners platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
}
time_extracted $build_dir/11_error_inputs_start.spef
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts "flow: start layout: setup [format %.1f $start_setup] ps, hold [format %.1f $start_hold] ps"

# Take the fill out of the rows, so that new cells can stand in its place, and let the
# router follow the changes
remove_fillers
global_route -start_incremental

# Index the cells by their names without escapes, as the scan record writes them
set cells {}
foreach inst [$block getInsts] {
  dict set cells [string map {\\ {}} [$inst getName]] $inst
}
proc cell {name} {
  global cells
  if {![dict exists $cells $name]} {
    error "eco: no cell $name in the start layout"
  }
  return [dict get $cells $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Add a cell at a place, to be legalized later, with its pins joined to nets as a pin-net list.
# Brackets in new names are escaped, as synthesis wrote them, so that the netlist keeps
# each name whole and does not read it as a bus.
proc add_cell {master name place connections} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}
proc add_net {name} {
  global block
  return [odb::dbNet_create $block [string map {[ \\[ ] \\]} $name]]
}

# Setup slack at a net's driver in the start layout, or 0 where the driver is a port
proc driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pins [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if {[llength $pins] == 1} {
      return [get_property $pins slack_max]
    }
  }
  return 0
}

# Collect the nets of a buffer tree that carry its root at the root's own polarity,
# through buffers and pairs of inverters, each with its driver's place and slack
proc tree_nets {root} {
  set nets {}
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    set place ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set place [location [$iterm getInst]]
      }
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)x} $master -> kind]} {
        lappend queue [pin_net [$iterm getInst] Y] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      }
    }
    if {!$inverted && $place ne ""} {
      lappend nets [list $net $place [driver_slack $net]]
    }
  }
  return $nets
}

# Pick the tree net with the most slack among those driven within 20 um of a place, or
# the nearest one, so that a new load slows no path that is short of time
proc quiet_net {nets place} {
  set best ""
  foreach entry $nets {
    lassign $entry net driver slack
    set gap [distance $place $driver]
    set near [expr {$gap <= 20000}]
    if {$best eq "" || $near > $best_near || ($near && $slack > $best_slack) || (!$near && !$best_near && $gap < $best_gap)} {
      set best $net
      set best_near $near
      set best_slack $slack
      set best_gap $gap
    }
  }
  return $best
}

# Trees of the synchronized reset and of the scan enable
set reset_nets [tree_nets [pin_net [cell {u_sync.second_stage$_DFF_P_}] QN]]
set scan_enable_nets [tree_nets [[$block findBTerm scan_en] getNet]]
puts "flow: [llength $reset_nets] nets carry the reset and [llength $scan_enable_nets] the scan enable"
proc nearest_reset {place} {
  global reset_nets
  return [quiet_net $reset_nets $place]
}

# Check that a clock net is a leaf of the free-running tree, reached from clk through
# buffers and inverters alone, so that no clock gate holds the new flops
proc free_running {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
}

# Build a gate of a kind with one input for each net, at the middle of the given places,
# and return its output net
set gate_masters {
  and {2 AND2x2_ASAP7_75t_L 3 AND3x1_ASAP7_75t_L 4 AND4x1_ASAP7_75t_L 5 AND5x1_ASAP7_75t_L}
  nand {2 NAND2x1_ASAP7_75t_L 3 NAND3x1_ASAP7_75t_L}
  nor {1 INVx1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 3 NOR3x1_ASAP7_75t_L}
  or {2 OR2x2_ASAP7_75t_L}
  buffer {1 BUFx2_ASAP7_75t_L}
}
proc middle {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
proc add_gate {kind name nets places} {
  global gate_masters
  set master [dict get $gate_masters $kind [llength $nets]]
  set place [middle $places]
  set output [add_net $name]
  set connections {}
  foreach pin {A B C D E} net $nets {
    if {$net ne ""} {
      lappend connections $pin $net
    }
  }
  add_cell $master "${name}_gate" $place [concat $connections [list Y $output]]
  return [list $output $place]
}

# Request and address flops of the register block, whose outputs are inverted
proc request_flop {name} {
  set inst [cell "u_regs.$name"]
  return [list [pin_net $inst QN] [location $inst]]
}
lassign [request_flop {request_valid$_DFFE_PP_}] valid_n valid_place
lassign [request_flop {request_word$_DFFE_PP_}] word_n word_place
lassign [request_flop {request_write$_DFFE_PP_}] write_n write_place
lassign [request_flop {phase_busy$_SDFF_PP0_}] busy_n busy_place

# Tap the address flops for 0x0034 with a gate beside each group of neighbouring flops.
# Bits that must be 1 read 0 at the inverted output and go to NOR gates, the others to
# AND gates. Several of these nets carry the register map's read paths, whose slack a
# long new branch would cut.
set groups_of {}
for {set bit 2} {$bit <= 15} {incr bit} {
  lassign [request_flop "request_address\[$bit\]\$_DFFE_PP_"] net place
  set kind [expr {(0x34 >> $bit) & 1 ? "nor" : "and"}]
  dict lappend groups_of $kind [list $bit $net $place]
}
set taps {}
foreach kind {nor and} {
  set most [expr {$kind eq "nor" ? 3 : 5}]
  set left [lsort -integer -index 0 [dict get $groups_of $kind]]
  while {[llength $left] > 0} {
    set first [lindex $left 0]
    set members {}
    set rest {}
    foreach entry $left {
      if {[llength $members] < $most && [distance [lindex $first 2] [lindex $entry 2]] <= 6000} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    set left $rest
    set bits [join [lmap entry $members {lindex $entry 0}] _]
    set tap_kind [expr {$kind eq "and" && [llength $members] == 1 ? "buffer" : $kind}]
    lappend taps [add_gate $tap_kind "u_regs.error_inputs_address_$bits" \
      [lmap entry $members {lindex $entry 1}] [lmap entry $members {lindex $entry 2}]]
  }
}

# Qualify with a valid word transfer out of reset, in its first data-phase cycle
set terms $taps
set request_place [middle [list $valid_place $word_place]]
lappend terms [add_gate nor u_regs.error_inputs_request \
  [list $valid_n $word_n [nearest_reset $request_place]] [list $valid_place $word_place]]
lappend terms [list $busy_n $busy_place]

# Combine the terms, five to a gate, into the inverted access
set level 0
while {[llength $terms] > 3} {
  set next {}
  for {set first 0} {$first < [llength $terms]} {incr first 5} {
    set part [lrange $terms $first [expr {$first + 4}]]
    if {[llength $part] == 1} {
      lappend next [lindex $part 0]
      continue
    }
    lappend next [add_gate and "u_regs.error_inputs_select_${level}_$first" \
      [lmap term $part {lindex $term 0}] [lmap term $part {lindex $term 1}]]
  }
  set terms $next
  incr level
}
lassign [add_gate nand u_regs.error_inputs_access_n \
  [lmap term $terms {lindex $term 0}] [lmap term $terms {lindex $term 1}]] access_n access_place

# Split the access into a clearing write and a read, beside the write flop
set clear [lindex [add_gate nor u_regs.error_inputs_clear [list $access_n $write_n] [list $access_place $write_place]] 0]
set write [lindex [add_gate nor u_regs.error_inputs_write [list $write_n] [list $write_place]] 0]
set read_n [lindex [add_gate or u_regs.error_inputs_read_n [list $access_n $write] [list $access_place $write_place]] 0]

# Write data of bits 16 to 31, which no register read before, gets an input buffer
# as every other input port has
set write_data {}
for {set bit 0} {$bit < 32} {incr bit} {
  set port [$block findBTerm "ahb_hwdata\[$bit\]"]
  set net [$port getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne ""} {
    dict set write_data $bit [pin_net $buffer Y]
    continue
  }
  if {$bit < 16} {
    error "eco: ahb_hwdata\[$bit\] has no input buffer"
  }
  set box [$port getBBox]
  set buffered [add_net "ahb_hwdata_buffered\[$bit\]"]
  add_cell BUFx2_ASAP7_75t_L "ahb_hwdata_input\[$bit\]" [list [$box xMin] [$box yMin]] \
    [list A $net Y $buffered]
  dict set write_data $bit $buffered
}

# Group the bits by the place of their read data flop, eight to a group, and give each
# group a buffer of the clearing write and of the read
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [cell "u_regs.read_word\[$bit\]\$_SDFF_PP0_"]
  lappend read_flops [list $bit {*}[location $flop]]
}
set group 0
set group_of {}
foreach part [list [lrange [lsort -integer -index 2 $read_flops] 0 15] [lrange [lsort -integer -index 2 $read_flops] 16 31]] {
  set sorted [lsort -integer -index 1 $part]
  foreach half [list [lrange $sorted 0 7] [lrange $sorted 8 15]] {
    set x 0
    set y 0
    foreach entry $half {
      lassign $entry bit cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      dict set group_of $bit $group
    }
    set place [list [expr {$x / 8}] [expr {$y / 8}]]
    set group_clear($group) [add_net "u_regs.error_inputs_clear_group\[$group\]"]
    add_cell BUFx4_ASAP7_75t_L "u_regs.error_inputs_clear_buffer\[$group\]" $place [list A $clear Y $group_clear($group)]
    set group_read_n($group) [add_net "u_regs.error_inputs_read_n_group\[$group\]"]
    add_cell BUFx4_ASAP7_75t_L "u_regs.error_inputs_read_buffer\[$group\]" $place [list A $read_n Y $group_read_n($group)]
    incr group
  }
}

# Add each input's two flops and their logic
set new_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  set error_flop [cell "g_in\[$bit\].u_qstate.update_error\$_SDFF_PP0_"]
  set read_flop [cell "u_regs.read_word\[$bit\]\$_SDFF_PP0_"]
  set error_place [location $error_flop]
  set read_place [location $read_flop]
  foreach flop [list $error_flop $read_flop] {
    if {![free_running [pin_net $flop CLK]]} {
      error "eco: [$flop getName] is on a gated clock"
    }
  }
  set group [dict get $group_of $bit]

  # Delay the dropped notice by one cycle, beside the queue state that flags it
  set seen_next [add_net "u_regs.error_seen_next\[$bit\]"]
  add_cell NOR2x1_ASAP7_75t_L "u_regs.error_seen_set\[$bit\]" $error_place [list \
    A [pin_net $error_flop QN] B [nearest_reset $error_place] Y $seen_next]
  # A flop whose output runs over 60 um to the read side gets the strongest drive, which
  # keeps the slew of that wire within its limit
  set seen_n [add_net "u_regs.error_seen_n\[$bit\]"]
  set seen_master [expr {[distance $error_place $read_place] > 60000 ? "SDFHx4_ASAP7_75t_L" : "SDFHx1_ASAP7_75t_L"}]
  set seen [add_cell $seen_master "u_regs.error_seen\[$bit\]\$_SDFF_PP0_" $error_place [list \
    CLK [pin_net $error_flop CLK] D $seen_next QN $seen_n]]

  # Hold the bit until a write clears it; a dropped notice at the same edge wins
  set bit_n [add_net "u_regs.error_inputs_n\[$bit\]"]
  set cleared [add_net "u_regs.error_inputs_cleared\[$bit\]"]
  add_cell AO21x1_ASAP7_75t_L "u_regs.error_inputs_clear\[$bit\]" $read_place [list \
    A1 $group_clear($group) A2 [dict get $write_data $bit] B $bit_n Y $cleared]
  set next [add_net "u_regs.error_inputs_next\[$bit\]"]
  add_cell AOI21x1_ASAP7_75t_L "u_regs.error_inputs_set\[$bit\]" $read_place [list \
    A1 $seen_n A2 $cleared B [nearest_reset $read_place] Y $next]
  set held [add_cell SDFHx1_ASAP7_75t_L "u_regs.error_inputs\[$bit\]\$_SDFF_PP0_" $read_place [list \
    CLK [pin_net $read_flop CLK] D $next QN $bit_n]]

  # Merge the bit into the read data flop's input, which is 0 for this address so far
  set read_data [add_net "u_regs.error_inputs_read_data\[$bit\]"]
  add_cell NOR2x1_ASAP7_75t_L "u_regs.error_inputs_read\[$bit\]" $read_place [list \
    A $group_read_n($group) B $bit_n Y $read_data]
  set old_next [pin_net $read_flop D]
  set read_next [add_net "u_regs.read_word_next\[$bit\]"]
  [$read_flop findITerm D] disconnect
  [$read_flop findITerm D] connect $read_next
  add_cell OR2x2_ASAP7_75t_SL "u_regs.read_word_merge\[$bit\]" $read_place [list \
    A $old_next B $read_data Y $read_next]

  lappend new_flops $seen $held
}

# Give the error count's adder inputs the drop flags in the order that the synthesis of the
# patched RTL gives them. The count is the same for any order, since every flag adds one,
# but the equivalence proof can only follow the adder tree when both netlists feed it alike.
# A flag whose new adder input stands over 30 um from its flop drives it through a buffer
# beside the flop, since the flop was placed for a near input.
set order [open $::env(ADDER_ORDER)]
set reordered 0
set far_inputs {}
while {[gets $order line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line name pin flag
  set adder [cell $name]
  set iterm [$adder findITerm $pin]
  set flag_flop [cell "g_in\[$flag\].u_qstate.update_error\$_SDFF_PP0_"]
  set flag_net [pin_net $flag_flop QN]
  if {[$iterm getNet] eq $flag_net} continue
  $iterm disconnect
  $iterm connect $flag_net
  incr reordered
  if {[distance [location $adder] [location $flag_flop]] > 30000} {
    dict lappend far_inputs $flag $iterm
  }
}
close $order
dict for {flag iterms} $far_inputs {
  set flag_flop [cell "g_in\[$flag\].u_qstate.update_error\$_SDFF_PP0_"]
  set buffered [add_net "u_regs.error_flag\[$flag\]"]
  add_cell BUFx4_ASAP7_75t_L "u_regs.error_flag_buffer\[$flag\]" [location $flag_flop] \
    [list A [pin_net $flag_flop QN] Y $buffered]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
}
puts "flow: $reordered adder inputs take another drop flag, [dict size $far_inputs] of the flags through a buffer"

# Legalize the new cells alone, with every other cell locked in place
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}
legalize $start

# Read the scan chains of the start layout
set chains {}
set record [open $::env(SCAN_RECORD)]
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+) (\S+) (\S+)$} $line -> index length scan_in scan_out]} {
    lappend chains [list $scan_in $scan_out {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set chain [lindex $chains end]
    lset chains end 2 [concat [lindex $chain 2] [list $name]]
  } elseif {[string trim $line] ne ""} {
    error "eco: unread line in the scan record: $line"
  }
}
close $record
set per_chain [expr {[llength $new_flops] / [llength $chains]}]
if {$per_chain * [llength $chains] != [llength $new_flops]} {
  error "eco: [llength $new_flops] new flops do not share out evenly over [llength $chains] chains"
}
set links {}
set index 0
foreach chain $chains {
  foreach name [lindex $chain 2] {
    set inst [cell $name]
    set driver ""
    foreach iterm [[pin_net $inst SI] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [location [$iterm getInst]]
      }
    }
    if {$driver eq ""} {
      set driver [location $inst]
    }
    dict set links $name [list $index {*}[location $inst] {*}$driver]
  }
  set chain_added($index) 0
  incr index
}

# Stitch each new flop into a chain where the link that it splits makes the shortest
# detour, in a chain that still has room, so that every chain grows by the same count.
# Links whose driver has under 50 ps of setup slack are passed over, since the new
# branch loads a functional output.
set stitched {}
foreach flop $new_flops {
  set place [location $flop]
  set ranked {}
  dict for {name link} $links {
    lassign $link index link_x link_y driver_x driver_y
    if {$chain_added($index) >= $per_chain} continue
    set detour [expr {[distance [list $driver_x $driver_y] $place] + [distance $place [list $link_x $link_y]]
      - [distance [list $driver_x $driver_y] [list $link_x $link_y]]}]
    lappend ranked [list $detour $name]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set name [lindex $entry 1]
    if {[driver_slack [pin_net [cell $name] SI]] >= 50} {
      set best $name
      break
    }
  }
  if {$best eq ""} {
    error "eco: no scan link with room and slack for [$flop getName]"
  }
  set index [lindex [dict get $links $best] 0]
  set next [cell $best]
  set scan_in [pin_net $next SI]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$next findITerm SI] connect [pin_net $flop QN]
  [$flop findITerm SE] connect [quiet_net $scan_enable_nets $place]
  dict unset links $best
  incr chain_added($index)
  dict set stitched $best [string map {\\ {}} [$flop getName]]
}

# Write the new chains, each new flop ahead of the one that it was stitched before
set record [open $report_dir/scan_chains_eco.txt w]
set index 0
foreach chain $chains {
  lassign $chain scan_in scan_out names
  set order {}
  foreach name $names {
    if {[dict exists $stitched $name]} {
      lappend order [dict get $stitched $name]
    }
    lappend order $name
  }
  puts $record "chain $index length [llength $order] $scan_in $scan_out"
  foreach name $order {
    puts $record "  $name"
  }
  incr index
}
close $record
puts "flow: stitched [dict size $stitched] flops, $per_chain into each of [llength $chains] chains"

# Take the wires off every net of a new, resized or moved cell, and route those nets again.
# Returns the names of the nets routed again.
proc route_changes {before round} {
  global report_dir
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  puts "flow: round $round: [dict size $touched] nets to route again"
  global_route -end_incremental

  # Hold the wires of every other net that keeps 2 um away from the new and changed cells,
  # so that the router moves only wires beside the change to make way for it
  set near {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    lappend near [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
      [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set box [[$net getWire] getBBox]
    set beside 0
    foreach area $near {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
        set beside 1
        break
      }
    }
    if {!$beside} {
      $net setWireType FIXED
      lappend held $net
    }
  }
  puts "flow: round $round: [llength $held] nets held"

  detailed_route \
    -output_drc $report_dir/11_error_inputs_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7

  # Release the held wires
  foreach net $held {
    $net setWireType ROUTED
  }

  # Cure antenna violations, if the rules find any, and route again
  set antenna_nets [check_antennas -report_file $report_dir/11_error_inputs_antenna.txt]
  if {$antenna_nets > 0} {
    repair_antennas
    detailed_route \
      -output_drc $report_dir/11_error_inputs_drc.rpt \
      -bottom_routing_layer M2 \
      -top_routing_layer M7
    set antenna_nets [check_antennas -report_file $report_dir/11_error_inputs_antenna.txt]
  }
  puts "flow: $antenna_nets nets break the antenna rules"
  set violations [check_routes 11_error_inputs]
  if {$violations > 0 || $antenna_nets > 0} {
    save_stage 11_error_inputs_failed
    error "flow: round $round left $violations routing violations and $antenna_nets antenna nets"
  }
  return [dict keys $touched]
}
set rerouted [route_changes $start 1]

# Time the routed change
time_extracted $build_dir/11_error_inputs_routed.spef

# Repair setup where it lost more than 2 ps against the start layout, and hold below
# 5 ps, to the margins of the layout's last stage, and route the repair
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/11_error_inputs_routed_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/11_error_inputs_routed_hold.txt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "flow: after the change: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup < $start_setup - 2 || $hold < 5} {
  set before [snapshot]
  global_route -start_incremental

  # Keep the repair off the cells of the start layout, which may then only gain buffers
  # on their nets, and leave it the new cells
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells {u_regs.error_seen* u_regs.error_inputs* u_regs.error_flag* u_regs.read_word_merge* ahb_hwdata_input*}]
  if {$setup < $start_setup - 2} {
    repair_timing -setup -setup_margin $start_setup
  }
  if {$hold < 5} {
    repair_hold 7
  }
  legalize $before
  set rerouted [lsort -unique [concat $rerouted [route_changes $before 2]]]
  time_extracted $build_dir/11_error_inputs_routed.spef
}

# Stop where the repair left setup below zero or hold below 5 ps
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 5} {
  save_stage 11_error_inputs_failed
  error "flow: the change left setup at [format %.1f [sta::worst_slack -max]] ps and hold at [format %.1f [sta::worst_slack -min]] ps"
}

# Fill the rows again and write the final views
write_final_views 11_error_inputs

# Count what the change did to the start layout, and stop if it moved or removed a cell
# other than fill
set added 0
set resized 0
set moved 0
set removed 0
set fill_removed 0
set changed {}
set end [snapshot]
dict for {name was} $start {
  set fill [string match FILLER* [lindex $was 0]]
  if {![dict exists $end $name]} {
    if {$fill} {
      incr fill_removed
    } else {
      incr removed
    }
    continue
  }
  if {$fill} continue
  set now [dict get $end $name]
  if {[lindex $now 0] ne [lindex $was 0]} {
    incr resized
    lappend changed "resized $name [lindex $was 0] [lindex $now 0]"
  }
  if {[lrange $now 1 2] ne [lrange $was 1 2]} {
    incr moved
    lappend changed "moved $name [lrange $was 1 2] [lrange $now 1 2]"
  }
}
dict for {name now} $end {
  if {![dict exists $start $name] && ![string match FILLER* [lindex $now 0]]} {
    incr added
  }
}
set changes [open $report_dir/11_error_inputs_changes.txt w]
puts $changes "cells_added $added"
puts $changes "cells_resized $resized"
puts $changes "cells_moved $moved"
puts $changes "cells_removed $removed"
puts $changes "fill_removed $fill_removed"
puts $changes "nets_rerouted [llength $rerouted]"
foreach line $changed {
  puts $changes $line
}
close $changes
puts "flow: $added cells added, $resized resized, $moved moved, $removed removed, [llength $rerouted] nets routed again"
if {$moved > 0 || $removed > 0} {
  error "flow: the change moved $moved and removed $removed cells of the start layout"
}

# Report timing on the final extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/11_error_inputs.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/11_error_inputs.spef
}
report_stage 11_error_inputs

# Stop on any slew, capacitance or fanout over its limit, which the start layout had none of
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "flow: 11_error_inputs: $electrical pins over their slew, capacitance or fanout limits"
if {$electrical > 0} {
  error "flow: the change left $electrical pins over their electrical limits"
}

# Report the worst paths into, out of and through the new logic
set new_flops [get_cells {u_regs.error_seen*$_SDFF_PP0_ u_regs.error_inputs*$_SDFF_PP0_}]
set report [open $report_dir/11_error_inputs_new_paths.txt w]
close $report
foreach delay {max min} {
  report_checks -path_delay $delay -to [get_pins -of_objects $new_flops -filter "direction == input"] \
    -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_dir/11_error_inputs_new_paths.txt
  report_checks -path_delay $delay -from $new_flops \
    -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_dir/11_error_inputs_new_paths.txt
  report_checks -path_delay $delay -through [get_pins {u_regs.read_word_merge*/Y}] \
    -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_dir/11_error_inputs_new_paths.txt
}
