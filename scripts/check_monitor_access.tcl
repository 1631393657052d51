# Monitor access through the block's abstract

set started [clock milliseconds]
set failed {}

# Progress and verdicts
proc say {text} {
  puts "monitor-access: $text"
  flush stdout
}

proc elapsed {} {
  global started
  return [format "%.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc verdict {name passed text} {
  global failed
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  flush stdout
  if {!$passed} {
    lappend failed $name
  }
}

proc finish {status} {
  global failed
  if {[llength $failed]} {
    puts "monitor access: FAIL ([join $failed {, }])"
    exit [expr {max($status, 1)}]
  }
  puts "monitor access: PASS"
  exit 0
}

# Geometry in database units
proc microns {values} {
  return [join [lmap value $values { format %.3f [ord::dbu_to_microns $value] }]]
}

# Common area of two boxes {x0 y0 x1 y1}, or an empty list
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc inside {box area} {
  lassign $box x0 y0 x1 y1
  lassign $area ax0 ay0 ax1 ay1
  return [expr {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1}]
}

# Shapes of a placed macro: a list of {kind layer box}, kind being OBS or the pin's name
proc placed_shapes {inst} {
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set shapes {}
  foreach box [$master getObstructions] {
    set rect [$box getBox]
    $transform apply $rect
    lappend shapes [list OBS [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      }
    }
  }
  return $shapes
}

# Wire pieces of a net: a list of items, each a list of {layer box}; a via is one item
proc wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set items {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set bounds [$via getBBox]
      set dx [expr {[$shape xMin] - [$bounds xMin]}]
      set dy [expr {[$shape yMin] - [$bounds yMin]}]
      set item {}
      foreach box [$via getBoxes] {
        lappend item [list [[$box getTechLayer] getName] \
          [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]] \
          [$via getName]]
      }
      lappend items $item
    } else {
      lappend items [list [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
    }
  }
  return $items
}

# Whether the wire joins every pin of a net, from the shapes alone
proc joins_pins {net items} {
  set pins {}
  foreach bterm [$net getBTerms] {
    set item {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend item [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    lappend pins $item
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    set item {}
    foreach shape [placed_shapes [$iterm getInst]] {
      lassign $shape kind layer box
      if {$kind eq $name} {
        lappend item [list $layer $box]
      }
    }
    lappend pins $item
  }
  set nodes [concat $pins $items]
  set count [llength $nodes]
  set reached [lrepeat $count 0]
  lset reached 0 1
  set queue {0}
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for {set other 0} {$other < $count} {incr other} {
      if {[lindex $reached $other]} continue
      set joined 0
      foreach a [lindex $nodes $node] {
        foreach b [lindex $nodes $other] {
          if {[lindex $a 0] eq [lindex $b 0] && [touches [lindex $a 1] [lindex $b 1]]} {
            set joined 1
            break
          }
        }
        if {$joined} break
      }
      if {$joined} {
        lset reached $other 1
        lappend queue $other
      }
    }
  }
  return [expr {[lsearch [lrange $reached 0 [expr {[llength $pins] - 1}]] 0] < 0}]
}

# Read the settings from the environment.
# Exit status: 0 when every check passes, 1 when one fails, 2 when an input is missing.
set root [file dirname [file dirname [file normalize [info script]]]]
set cases $root/tests/cases/monitor
foreach name {ABSTRACT CHECK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict read 0 "$name is not set"
    finish 2
  }
}
set abstract $::env(ABSTRACT)
set check_dir $::env(CHECK_DIR)
foreach file [list $abstract $cases/monitor.lef $cases/chip_top.v] {
  if {![file readable $file]} {
    verdict read 0 "cannot read $file"
    finish 2
  }
}
file mkdir $check_dir
say "abstract $abstract"
say "results in $check_dir"

# Read the technology, the abstract and the monitor.
# The standard cells are read for their site alone, which the floorplan asks for.
if {[catch {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $abstract
  read_lef $cases/monitor.lef
  read_verilog $cases/chip_top.v
  link_design chip_top
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set scheduler [$block findInst scheduler]
  set monitor [$block findInst monitor]
  if {$scheduler eq "NULL" || [[$scheduler getMaster] getName] ne "jiaxing_sch"} {
    error "the abstract holds no macro jiaxing_sch"
  }
} message]} {
  verdict read 0 $message
  finish 2
}

if {[catch {
  # Size the top around the block.
  # The block sits 17.28 um in from the die's corner, a multiple of every track pitch from
  # M1 to M9, so that the top's tracks fall on the block's own.
  set margin 17.28
  set width [ord::dbu_to_microns [[$scheduler getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$scheduler getMaster] getHeight]]
  set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $die
  source $platform/openRoad/make_tracks.tcl
  say "block $width x $height um at ($margin, $margin), die [format %.3f [lindex $die 2]] x [format %.3f [lindex $die 3]] um"

  # Drop the rows, since the top holds no standard cells
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }

  # Place the block
  place_inst -name scheduler -origin [list $margin $margin] -status FIRM

  # Compute the keep-out and the access patch from the block's size
  set keepout_size 24.0
  set patch_size 4.0
  set keepout_x [expr {$margin + 0.35 * $width - $keepout_size / 2}]
  set keepout_y [expr {$margin + 0.5 * $height - $keepout_size / 2}]
  set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
  set patch_x [expr {$keepout_x + $keepout_size - $patch_size}]
  set patch_y [expr {$keepout_y + 8.0}]
  set patch [list $patch_x $patch_y [expr {$patch_x + $patch_size}] [expr {$patch_y + $patch_size}]]
  set keepout_dbu [lmap value $keepout { ord::microns_to_dbu $value }]
  set patch_dbu [lmap value $patch { ord::microns_to_dbu $value }]
  set block_dbu [lmap value [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] { ord::microns_to_dbu $value }]
  say "keep-out [microns $keepout_dbu], access patch [microns $patch_dbu], in the top's coordinates"

  # Centre the monitor in the keep-out.
  # Its origin goes onto the 0.048 um pitch of M4 and M5, on which its pins are drawn.
  set pitch 48
  set monitor_width [[$monitor getMaster] getWidth]
  set monitor_height [[$monitor getMaster] getHeight]
  set origin_x [expr {round(([lindex $keepout_dbu 0] + [lindex $keepout_dbu 2] - $monitor_width) / 2.0 / $pitch) * $pitch}]
  set origin_y [expr {round(([lindex $keepout_dbu 1] + [lindex $keepout_dbu 3] - $monitor_height) / 2.0 / $pitch) * $pitch}]
  place_inst -name monitor -origin [list [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns $origin_y]] -status FIRM
  set footprint [list $origin_x $origin_y [expr {$origin_x + $monitor_width}] [expr {$origin_y + $monitor_height}]]
  say "monitor [microns $footprint], [expr {[inside $footprint $keepout_dbu] ? "inside" : "outside"}] the keep-out"

  # Check the block's shapes against the monitor.
  # The layers checked are the device layers and all layers up to the monitor's highest metal.
  set monitor_shapes [placed_shapes $monitor]
  set top_level 0
  foreach shape $monitor_shapes {
    set top_level [expr {max($top_level, [[$tech findLayer [lindex $shape 1]] getRoutingLevel])}]
  }
  set checked {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    set upper [$layer getUpperLayer]
    if {[$layer getType] in {IMPLANT MASTERSLICE} || ($level > 0 && $level <= $top_level)} {
      lappend checked [$layer getName]
    } elseif {[$layer getType] eq "CUT" && $upper ne "NULL" && [$upper getRoutingLevel] <= $top_level} {
      lappend checked [$layer getName]
    }
  }
  say "placement: block shapes on [join $checked { }] against the monitor's footprint"
  set overlaps 0
  foreach shape [placed_shapes $scheduler] {
    lassign $shape kind layer box
    if {$layer ni $checked} continue
    set common [overlap $box $footprint]
    if {$common eq ""} continue
    incr overlaps
    set what [expr {$kind eq "OBS" ? "obstruction" : "pin $kind"}]
    say "overlap on $layer: block $what [microns $box] covers [microns $common] of the monitor"
  }
  verdict placement [expr {$overlaps == 0}] "$overlaps block shapes overlap the monitor"

  # Place the top's ports on M8 and M9.
  # The inputs enter at the west edge on M8 and the outputs leave at the north edge on M9,
  # so that each net crosses the block and has to come down through the access patch.
  foreach {name offset} {sense_clock 12.0 sense_enable 8.0} {
    place_pin -pin_name $name -layer M8 -force_to_die_boundary \
      -location [list 0 [expr {[ord::dbu_to_microns $origin_y] + $offset}]]
  }
  foreach {name offset} {sense_data 19.0 sense_ready 17.0} {
    place_pin -pin_name $name -layer M9 -force_to_die_boundary \
      -location [list [expr {[ord::dbu_to_microns $origin_x] + $offset}] [lindex $die 3]]
  }
  foreach bterm [$block getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    say "port [$bterm getName] on [[$box getTechLayer] getName] at [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }

  # Route the monitor's nets
  set monitor_nets {}
  foreach iterm [$monitor getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend monitor_nets [$iterm getNet]
    }
  }
  set routing_error ""
  set_routing_layers -signal M2-M9
  say "global route ([elapsed])"
  if {[catch {global_route -guide_file $check_dir/route.guide} message]} {
    set routing_error "global route: $message"
  } else {
    say "detailed route ([elapsed])"
    if {[catch {
      detailed_route -output_drc $check_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M9 -verbose 1
    } message]} {
      set routing_error "detailed route: $message"
    }
  }
  if {$routing_error ne ""} {
    say "router stopped: $routing_error"
  }
  say "routing done ([elapsed])"

  # Count the violations left
  set violations -1
  if {[catch {
    drt::check_drc -output_file $check_dir/route_drc_check.rpt
    set handle [open $check_dir/route_drc_check.rpt]
    set found [regexp -all -inline -line {^violation type: (.*)$} [read $handle]]
    close $handle
    set violations [expr {[llength $found] / 2}]
    set kinds {}
    foreach {line kind} $found {
      dict incr kinds [string trim $kind]
    }
    dict for {kind count} $kinds {
      say "violations: $count $kind"
    }
  } message]} {
    say "no violation report: $message"
  }

  # Check that each net joins its pins
  set open_nets {}
  foreach net $monitor_nets {
    set items [wire_items $net]
    set joined [expr {[llength $items] && [joins_pins $net $items]}]
    set layers [lsort -unique [lmap item $items { lindex $item 0 0 }]]
    say "net [$net getName]: [llength $items] wire pieces on [expr {[llength $layers] ? [join $layers { }] : "no layer"}], [expr {$joined ? "pins joined" : "OPEN"}]"
    if {!$joined} {
      lappend open_nets [$net getName]
    }
  }
  set routed [expr {$routing_error eq "" && ![llength $open_nets] && $violations == 0}]
  set text "[expr {[llength $monitor_nets] - [llength $open_nets]}] of [llength $monitor_nets] nets routed, "
  append text [expr {$violations < 0 ? "no violation report" : "$violations violations"}]
  if {$routing_error ne ""} {
    append text ", $routing_error"
  }
  verdict routing $routed $text

  # List the vias in the access patch and look for top wiring outside the block's openings.
  # Over the block, M5 to M7 may be used inside the patch only and M1 to M4 inside the keep-out.
  set stray 0
  set report [open $check_dir/patch_vias.txt w]
  puts $report "# net via x y, in the block's coordinates, microns"
  foreach net $monitor_nets {
    set name [$net getName]
    set vias {}
    set outside {}
    foreach item [wire_items $net] {
      foreach piece $item {
        lassign $piece layer box via
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level >= 1 && $level <= 7 && [overlap $box $block_dbu] ne ""} {
          if {![inside $box [expr {$level >= 5 ? $patch_dbu : $keepout_dbu}]]} {
            incr stray
            dict lappend outside $layer $box
          }
        }
        if {$via ne "" && [[$tech findLayer $layer] getType] eq "CUT" && [inside $box $patch_dbu]} {
          lassign $box x0 y0 x1 y1
          set x [expr {($x0 + $x1) / 2 - [lindex $block_dbu 0]}]
          set y [expr {($y0 + $y1) / 2 - [lindex $block_dbu 1]}]
          lappend vias [list $via [microns [list $x $y]]]
          puts $report "$name $via [microns [list $x $y]]"
        }
      }
    }
    set vias [lsort -decreasing -index 0 $vias]
    say "vias of $name in the access patch, block coordinates: [expr {[llength $vias] ? [join [lmap via $vias { format "%s (%s)" {*}$via }] {, }] : "none"}]"
    dict for {layer boxes} $outside {
      set bounds [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
      set opening [expr {[[$tech findLayer $layer] getRoutingLevel] >= 5 ? "access patch" : "keep-out"}]
      say "stray wiring of $name on $layer: [llength $boxes] shapes in [microns $bounds] (top), outside the $opening"
    }
  }
  close $report
  verdict top-wires [expr {$stray == 0}] "$stray top wire shapes over the block outside the keep-out on M1 to M4 or the access patch on M5 to M7"

  # Write the routed top
  write_def $check_dir/chip_top.def
} message]} {
  verdict run 0 "the check stopped: $message"
}
say "finished in [elapsed]"
finish 1
