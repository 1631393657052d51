# Global placement and scan stitching

source $::env(FLOW_DIR)/config.tcl
load_stage 3_scan
read_constraints
set_layout_rules
set block [ord::get_db_block]
set db [ord::get_db]

# Place
set density 0.68
global_placement -timing_driven -routability_driven -density $density

# Find the cell that drives a net, looking through buffers and inverters.
# Returns the driving instance, or the name of the port.
proc source_of {net} {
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

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Keep the reset synchronizer's two stages next to each other in one chain, first stage first,
# so that the first stage feeds nothing but the second.
set first_stage ""
set second_stage ""
foreach inst $flops {
  if {[source_of [[$inst findITerm D] getNet]] eq "rst_n"} {
    set first_stage $inst
  }
}
if {$first_stage eq ""} {
  error "flow: no scan flop takes rst_n, so the reset synchronizer was not found"
}
foreach inst $flops {
  if {[source_of [[$inst findITerm D] getNet]] eq $first_stage} {
    set second_stage $inst
  }
}
if {$second_stage eq ""} {
  error "flow: the second stage of the reset synchronizer was not found"
}
puts "flow: reset synchronizer [$first_stage getName] then [$second_stage getName]"
set index [lsearch -exact $flops $second_stage]
set flops [lreplace $flops $index $index]

# Split the flops into 16 strips of equal count from west to east.
# Each chain runs south through the west half of its strip and back north through the east half,
# so that both ends lie near its pins on the north edge.
set chain_count 16
set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center_of $inst] }]]
set total [expr {[llength $flops] + 1}]
set strips {}
set strip {}
set filled 0
set chain 0
foreach entry $by_x {
  lappend strip $entry
  incr filled [expr {[lindex $entry 0] eq $first_stage ? 2 : 1}]
  if {$chain < $chain_count - 1 && $filled >= ($chain + 1) * $total / $chain_count} {
    lappend strips $strip
    set strip {}
    incr chain
  }
}
lappend strips $strip

set chains {}
foreach strip $strips {
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $strip 0 $half-1]]
  set east [lsort -integer -index 2 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $west $east] {
    set inst [lindex $entry 0]
    lappend order $inst
    if {$inst eq $first_stage} {
      lappend order $second_stage
    }
  }
  lappend chains $order
}
if {[llength $chains] != $chain_count} {
  error "flow: [llength $chains] scan chains formed, not $chain_count"
}

# Stitch: scan_in[k], flops, scan_out[k].
# scan_out[k] is tied low in the netlist; its tie cell gives way to a buffer from the last flop.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set link 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$link"]
      $output connect $previous
    }
    incr link
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "flow: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [center_of [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain length [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
}
close $report
global_connect
set lengths [lmap order $chains { llength $order }]
puts "flow: stitched $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Add the spare cells
source $::env(FLOW_DIR)/spares.tcl

save_stage 4_global_place
