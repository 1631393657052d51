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

# Open the monitor keep-out in the abstract.
# The abstract obstructs each occupied layer over the whole block. The keep-out holds no
# cells and no wiring on M1 to M4, so every layer but M5 to M7 is opened over it; M5 to M7
# are opened over the access patch only, where the block has supply straps and no signal
# wiring. The M5 and M6 straps in the patch, and the cuts between them, become ports of VDD
# and VSS for the monitor's supply.
proc open_monitor_area {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set keepout [monitor_keepout $width $height]
  set access [monitor_access $width $height]

  # Block less a hole, as four rectangles
  set around {{hole} {
    upvar width width height height
    lassign $hole x0 y0 x1 y1
    set rects {}
    lappend rects [list 0 0 $width $y0] [list 0 $y1 $width $height]
    lappend rects [list 0 $y0 $x0 $y1] [list $x1 $y0 $width $y1]
    return [lmap rect $rects { lmap value $rect { format %.3f $value } }]
  }}

  # Strap pieces of each supply net on M5 and M6 in the patch
  lassign [lmap value $access { ord::microns_to_dbu $value }] ax0 ay0 ax1 ay1
  foreach name {VDD VSS} {
    set taps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set shapes {}
          foreach cut [$via getBoxes] {
            set layer [[$cut getTechLayer] getName]
            if {$layer in {V5 V6}} {
              lappend shapes [list $layer [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
            }
          }
        } else {
          set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer ni {M5 M6 V5 V6}} continue
          if {$x1 <= $ax0 || $x0 >= $ax1 || $y1 <= $ay0 || $y0 >= $ay1} continue

          # Clip straps to the patch, and keep cuts whole
          if {[string match M* $layer]} {
            set x0 [expr {max($x0, $ax0)}]
            set y0 [expr {max($y0, $ay0)}]
            set x1 [expr {min($x1, $ax1)}]
            set y1 [expr {min($y1, $ay1)}]
          }
          lappend taps($name) [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.3f [ord::dbu_to_microns $value] }]]
        }
      }
    }
    if {[llength $taps($name)] == 0} {
      error "views: $name has no M5 or M6 strap in the access patch"
    }
  }

  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set in_obs 0
  set layer ""
  set opened 0
  set full [format "RECT  0 0 %s %s ;" [format %g $width] [format %g $height]]
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $text eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
    } elseif {$in_obs && [string match RECT* $text]} {
      if {$text ne $full} {
        error "views: unexpected obstruction on $layer in the abstract: $text"
      }
      set hole [expr {$layer in {M5 M6 M7} ? $access : $keepout}]
      foreach rect [apply $around $hole] {
        lappend out "     RECT  [join $rect] ;"
      }
      incr opened
      continue
    } elseif {[regexp {^END (VDD|VSS)$} $text -> name]} {
      lappend out "    PORT"
      foreach tap $taps($name) {
        lappend out "      LAYER [lindex $tap 0] ;"
        lappend out "        RECT  [join [lrange $tap 1 end]] ;"
      }
      lappend out "    END"
    }
    lappend out $line
  }
  if {$opened == 0} {
    error "views: found no obstruction to open in the abstract"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "views: opened the keep-out on $opened obstruction layers; taps VDD [llength $taps(VDD)], VSS [llength $taps(VSS)]"
}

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
    open_monitor_area $view_dir/jiaxing_sch.lef
    puts "views: wrote $view_dir/jiaxing_sch.lef"
  }
}
