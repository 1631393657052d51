# Floorplan

source $::env(FLOW_DIR)/config.tcl
read_verilog $::env(NETLIST)
link_design jiaxing_sch
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the die from the outline of the final revision
source $::env(OUTLINE)
puts "flow: die $die_width x $die_height um, core margin $core_margin um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_layout_rules

# Keep-out of the monitor
set keepout [monitor_keepout $die_width $die_height]
lassign [lmap value $keepout { ord::microns_to_dbu $value }] kx0 ky0 kx1 ky1
puts "flow: keep-out [lmap value $keepout { format %.3f $value }]"

# Block placement in the keep-out
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1

# Block routing on M1 to M4 in the keep-out
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# Cut the rows around the keep-out, so that no rail crosses it
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set x0 [lindex $origin 0]
  set y0 [lindex $origin 1]
  set name [$row getName]
  set orient [$row getOrient]
  set left_sites [expr {($kx0 - $x0) / $site_width}]
  set right_start [expr {$x0 + (($kx1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {[$row getSiteCount] - ($right_start - $x0) / $site_width}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $y0 $orient HORIZONTAL $right_sites $site_width
  }
  incr cut_rows
}
puts "flow: cut $cut_rows rows around the keep-out"

# Place the SRAMs
# Two groups of 16 stand north and south of the keep-out's band, four columns of four each.
# From the west: the intake strip, then columns MY and R0 facing a channel, back to back with
# another MY and R0 pair around a second channel. Input order runs by rows from the north-west.
set intake_strip 10.0
set channel 12.0
set sram_master [[ord::get_db] findMaster fakeregfile_32x46]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set group_height [expr {4 * $sram_height}]
set column_x [list $intake_strip]
lappend column_x [expr {$intake_strip + $sram_width + $channel}]
lappend column_x [expr {$intake_strip + 2 * $sram_width + $channel}]
lappend column_x [expr {$intake_strip + 3 * $sram_width + 2 * $channel}]
set column_orient {MY R0 MY R0}
set north_space [expr {$die_height - $core_margin - [lindex $keepout 3]}]
set south_space [expr {[lindex $keepout 1] - $core_margin}]
if {$north_space < $group_height || $south_space < $group_height} {
  error "flow: the SRAM groups need $group_height um each side of the keep-out, found [format %.1f $north_space] and [format %.1f $south_space]"
}
set north_base [expr {[lindex $keepout 3] + ($north_space - $group_height) / 2}]
set south_base [expr {$core_margin + ($south_space - $group_height) / 2}]

# Put every SRAM on the M4 track grid, so that its pins meet the tracks.
set m4_pitch 0.048
for {set input 0} {$input < 32} {incr input} {
  set group [expr {$input / 16}]
  set row [expr {($input % 16) / 4}]
  set column [expr {$input % 4}]
  if {$group == 0} {
    set y [expr {$north_base + (3 - $row) * $sram_height}]
  } else {
    set y [expr {$south_base + (3 - $row) * $sram_height}]
  }
  set y [expr {round($y / $m4_pitch) * $m4_pitch}]
  set x [lindex $column_x $column]
  set name "g_in\[$input\].u_qstate.u_qram.u_ram"
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $column_orient $column] -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
}

# Check the SRAMs against the keep-out and their pins against the M4 tracks
foreach track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  set m4_track($track) 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
    error "flow: [$inst getName] overlaps the keep-out"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {![info exists m4_track([expr {([$pin yMin] + [$pin yMax]) / 2}])]} {
      error "flow: [$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

# Give each tied pin its own tie cell, next to it
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

# Place pins on their edges in input and output order
# Each pin is snapped to a free track of its layer, which the placer reports for every pin.
suppress_message PPL 70

# Spread pins evenly between the ends of an edge, alternating over the given layers
proc place_edge_pins {pins edge layers} {
  global die_width die_height core_margin
  set count [llength $pins]
  set layer_count [llength $layers]
  if {$edge in {west east}} {
    set start [expr {$die_height - 2 * $core_margin}]
    set step [expr {-($die_height - 4 * $core_margin) / ($count - 1)}]
  } else {
    set start [expr {2 * $core_margin}]
    set step [expr {($die_width - 4 * $core_margin) / ($count - 1)}]
  }
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $step}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    set layer [lindex $layers [expr {$index % $layer_count}]]
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "flow: placed $count pins on the $edge edge"
}

# Intake link on the west, input 0 at the north
set west_pins {}
for {set input 0} {$input < 32} {incr input} {
  lappend west_pins "in_valid\[$input\]" "in_kind\[$input\]"
  for {set bit 0} {$bit < 5} {incr bit} { lappend west_pins "in_output\[[expr {5 * $input + $bit}]\]" }
  for {set bit 0} {$bit < 15} {incr bit} { lappend west_pins "in_pointer\[[expr {15 * $input + $bit}]\]" }
  lappend west_pins "in_eop\[$input\]" "in_credit\[$input\]"
}
place_edge_pins $west_pins west {M4 M6}

# Crossbar select and egress backpressure on the east, output 0 at the north
set east_pins {}
for {set output 0} {$output < 32} {incr output} {
  lappend east_pins "xbar_valid\[$output\]"
  for {set bit 0} {$bit < 5} {incr bit} { lappend east_pins "xbar_input\[[expr {5 * $output + $bit}]\]" }
  lappend east_pins "eg_stop\[$output\]"
}
place_edge_pins $east_pins east {M4 M6}

# Grants on the south, input 0 at the west
set south_pins {}
for {set input 0} {$input < 32} {incr input} {
  lappend south_pins "gnt_valid\[$input\]"
  for {set bit 0} {$bit < 5} {incr bit} { lappend south_pins "gnt_output\[[expr {5 * $input + $bit}]\]" }
}
place_edge_pins $south_pins south {M5}

# AHB, clock, reset and scan on the north
# Each scan chain's pair of pins stands at the head of its strip of the die, with the AHB pins
# between the pairs and the clock in the middle of the edge.
set ahb_pins {ahb_hsel}
for {set bit 0} {$bit < 16} {incr bit} { lappend ahb_pins "ahb_haddr\[$bit\]" }
lappend ahb_pins {ahb_htrans[0]} {ahb_htrans[1]} ahb_hwrite
for {set bit 0} {$bit < 3} {incr bit} { lappend ahb_pins "ahb_hsize\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend ahb_pins "ahb_hwdata\[$bit\]" }
lappend ahb_pins ahb_hready
for {set bit 0} {$bit < 32} {incr bit} { lappend ahb_pins "ahb_hrdata\[$bit\]" }
lappend ahb_pins ahb_hreadyout ahb_hresp
set half [expr {[llength $ahb_pins] / 2}]
set others [concat [lrange $ahb_pins 0 $half-1] {clk rst_n scan_en} [lrange $ahb_pins $half end]]
set north_pins {}
set slice [expr {double([llength $others]) / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  set first [expr {round($chain * $slice)}]
  set last [expr {round(($chain + 1) * $slice) - 1}]
  lappend north_pins {*}[lrange $others $first $last]
}
place_edge_pins $north_pins north {M5}

# Check that every port has a pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "flow: port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced} {
  error "flow: $unplaced ports have no pin"
}

save_stage 1_floorplan
