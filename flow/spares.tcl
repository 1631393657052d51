# Spare cells

# Clusters of spare gates for metal-only changes, made after the first global placement so
# that the scan stitcher never sees their flops. Cluster centres lie on a staggered grid
# over the rows that the SRAMs, their halos and the keep-out leave free, moved to the
# nearest free row site, and more clusters go wherever a free site is still farther than
# the reach from every centre. Distances are Manhattan, as in a metal-only change.
set spare_pitch 17.0
set spare_reach 18.5
set spare_sram_halo 2.0
set spare_window 4.0
set spare_mix {
  SDFHx1  sdfh  3 zero
  NAND2x1 nand2 1 one
  NOR2x1  nor2  2 zero
  AOI21x1 aoi21 2 one
  OAI21x1 oai21 1 one
  AO21x1  ao21  1 one
  OR2x2   or2   1 zero
  INVx2   inv   1 zero
  BUFx4   buf4  1 zero
  BUFx2   buf2  1 zero
}

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

# Collect the areas that no spare may enter
set blocked [list [monitor_keepout $die_width $die_height] [monitor_access $die_width $die_height]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list \
    [expr {double([$box xMin]) / $units - $spare_sram_halo}] [expr {double([$box yMin]) / $units - $spare_sram_halo}] \
    [expr {double([$box xMax]) / $units + $spare_sram_halo}] [expr {double([$box yMax]) / $units + $spare_sram_halo}]]
}

proc spare_blocked {x0 y0 x1 y1} {
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { return 1 }
  }
  return 0
}

# Sample the free row sites, one point a micron on every fourth row
set rows [lsort -real -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  list [expr {double([$box yMin] + [$box yMax]) / 2 / $units}] $row
}]]
set samples {}
foreach entry $rows {
  lassign $entry y row
  set box [$row getBBox]
  if {([$box yMin] / [$box dy]) % 4 != 0} continue
  for {set x [expr {double([$box xMin]) / $units + 0.5}]} {$x < double([$box xMax]) / $units} {set x [expr {$x + 1.0}]} {
    if {![spare_blocked [expr {$x - 0.5}] [expr {$y - 0.2}] [expr {$x + 0.5}] [expr {$y + 0.2}]]} {
      lappend samples [list $x $y]
    }
  }
}
puts "flow: spares: [llength $samples] free sample points"

proc nearest_sample {x y limit} {
  set best ""
  set best_distance $limit
  foreach point $::samples {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Start from the staggered grid, each point moved to the nearest free site
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]
set centres {}
for {set j 0} {$core_y0 + $j * $spare_pitch < $core_y1} {incr j} {
  for {set i [expr {$j % 2}]} {$core_x0 + $i * $spare_pitch < $core_x1} {incr i 2} {
    set x [expr {min($core_x1, $core_x0 + ($i + 0.5) * $spare_pitch)}]
    set y [expr {min($core_y1, $core_y0 + ($j + 0.5) * $spare_pitch)}]
    set point [nearest_sample $x $y [expr {$spare_pitch / 2}]]
    if {$point ne ""} {
      lappend centres $point
    }
  }
}
set grid_count [llength $centres]

# Add a cluster at the free site farthest from every centre, until all are within reach
set reach {}
foreach point $samples {
  lassign $point px py
  set best 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, abs($px - $cx) + abs($py - $cy))}]
  }
  lappend reach $best
}
while 1 {
  set worst [tcl::mathfunc::max {*}$reach]
  if {$worst <= $spare_reach} break
  set centre [lindex $samples [lsearch -exact -real $reach $worst]]
  lappend centres $centre
  lassign $centre cx cy
  set reach [lmap point $samples distance $reach {
    lassign $point px py
    expr {min($distance, abs($px - $cx) + abs($py - $cy))}
  }]
}
puts "flow: spares: $grid_count clusters on the grid, [expr {[llength $centres] - $grid_count}] added, worst site [format %.1f $worst] um from a centre"

# Number the clusters from the south-west, by rows of centres
set centres [lsort -real -index 1 [lsort -real -index 0 $centres]]

# Note the fixed cells of each row, so that no spare lands on a tap
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {row_y x0 x1} {
  if {![dict exists $::taken $row_y]} { return 1 }
  foreach span [dict get $::taken $row_y] {
    lassign $span sx0 sx1
    if {$x1 > $sx0 && $x0 < $sx1} { return 0 }
  }
  return 1
}

# Place each cluster's cells in the rows nearest its centre, inside a window of the centre,
# fixed and untouchable, with every input on its cluster's tie cell
set total_cells 0
set total_area 0.0
set report [open $report_dir/spares.txt w]
set cluster 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format spare_c%02d $cluster]
  set cells [list [list TIEHIx1 tiehi one] [list TIELOx1 tielo zero]]
  foreach {master kind count tie} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $master ${kind}_$k $tie]
    }
  }

  set nets [dict create]
  foreach tie {one zero} {
    dict set nets $tie [odb::dbNet_create $block ${prefix}_$tie]
  }

  set near_rows [lsort -real -index 0 [lmap entry $rows {
    lassign $entry y row
    if {abs($y - $cy) > 3.0} continue
    list [expr {abs($y - $cy)}] $row
  }]]
  set placed 0
  set x_sum 0.0
  set y_sum 0.0
  foreach entry $near_rows {
    if {$placed == [llength $cells]} break
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [$box yMin]
    set row_y_um [expr {double($row_y) / $units}]
    set start [expr {max([$box xMin], round(($cx - $spare_window / 2) * $units))}]
    set start [expr {[$box xMin] + (($start - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set end [expr {min([$box xMax], round(($cx + $spare_window / 2) * $units))}]
    set x $start
    while {$placed < [llength $cells] && $x < $end} {
      lassign [lindex $cells $placed] master_name name tie
      set master [$db findMaster ${master_name}_ASAP7_75t_L]
      set width [$master getWidth]
      set x_um [expr {double($x) / $units}]
      set height_um [expr {double([$master getHeight]) / $units}]
      if {$x + $width > $end || ![site_free $row_y $x [expr {$x + $width}]] \
          || [spare_blocked $x_um $row_y_um [expr {$x_um + double($width) / $units}] [expr {$row_y_um + $height_um}]]} {
        incr x $site_width
        continue
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $x [expr {$x + $width}]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [dict get $nets $tie]
        } elseif {$name in {tiehi tielo}} {
          $iterm connect [dict get $nets [expr {$name eq "tiehi" ? "one" : "zero"}]]
        }
      }
      $inst setDoNotTouch 1
      set x_sum [expr {$x_sum + $x_um + double($width) / $units / 2}]
      set y_sum [expr {$y_sum + $row_y_um + $height_um / 2}]
      set total_area [expr {$total_area + double($width) * [$master getHeight] / $units / $units}]
      incr x $width
      incr placed
    }
  }
  if {$placed < [llength $cells]} {
    error "flow: spares: cluster $prefix at [format %.1f $cx] [format %.1f $cy] has room for $placed of [llength $cells] cells"
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  incr total_cells $placed
  puts $report [format "%s centre %.2f %.2f cells %d" $prefix [expr {$x_sum / $placed}] [expr {$y_sum / $placed}] $placed]
  incr cluster
}
close $report
global_connect
puts "flow: spares: $cluster clusters of [expr {$total_cells / $cluster}] cells, $total_cells cells, [format %.1f $total_area] um2"
