# Hand-off views in an empty top

set failures {}

proc say {text} {
  puts "views: $text"
  flush stdout
}

proc fail {reason} {
  global failures
  lappend failures $reason
  say "FAIL $reason"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# End with the verdict: status 1 for a failed check, 2 for views that could not be read
proc verdict {{status 1}} {
  global failures
  if {[llength $failures]} {
    puts "views check: FAIL ([join $failures {; }])"
    exit $status
  }
  puts "views check: PASS"
  exit 0
}

# Edge and layers of each port group, from the plan's pin table
set edges {
  west  {M4 M6} {in_valid in_kind in_output in_pointer in_eop in_credit}
  east  {M4 M6} {xbar_valid xbar_input eg_stop}
  south {M5}    {gnt_valid gnt_output}
  north {M5}    {ahb_* clk rst_n scan_en scan_in scan_out}
}

# Tolerance of a model arc, in ps
# The model comes from the same database and timer, and the top gives it the block's own port
# slews and loads, so what remains is the tables' interpolation between their points and
# their rounding to 0.01 ps, a few tenths of a ps. A model of another corner misses by tens
# of ps on every clock-to-output arc.
set tolerance 3.0

# The model's delay arcs leave out the block's 5% derates, while its setup and hold arcs
# carry them, so the top derates the macro's cells as the block's constraints do.
set derate 0.05

if {[catch {
  set view_dir [setting VIEW_DIR]
  set corner [setting CORNER]
  set model_corner [setting MODEL_CORNER $corner]
  set check_dir [setting CHECK_DIR]
  foreach name [list $corner $model_corner] {
    if {$name ni {slow typical fast}} {
      error "corner $name is not slow, typical or fast"
    }
  }
  set tech [need_file [setting FLOW_HOME]/platforms/asap7/lef/asap7_tech_1x_201209.lef]
  set abstract [need_file $view_dir/jiaxing_sch.lef]
  set model [need_file $view_dir/jiaxing_sch_func_$model_corner.lib]
  set netlist [need_file $view_dir/jiaxing_sch.v]
  set block_table [need_file $check_dir/block_func_$corner.tsv]
  say "model $model against the block's $corner timing in $block_table"

  # Read the block's ports from its netlist header
  set ports {}
  set handle [open $netlist]
  set header ""
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match {*);*} $header] && $line ne "" && ![regexp {^(input|output|inout)\M} $line]} {
      break
    }
    append header " " $line
  }
  close $handle
  if {![regexp {^\s*module\s+jiaxing_sch\s*\(} $header]} {
    error "$netlist does not begin with module jiaxing_sch"
  }
  set bits {}
  foreach statement [lrange [split $header \;] 1 end] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {[regexp {^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)$} $statement -> direction high low name]} {
      lappend ports [list $direction $name "\[$high:$low\]"]
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } elseif {[regexp {^(input|output|inout)\s+(\w+)$} $statement -> direction name]} {
      lappend ports [list $direction $name ""]
      lappend bits $name
    } else {
      error "cannot read '$statement' in the header of $netlist"
    }
  }
  if {![llength $ports]} {
    error "no ports in the header of $netlist"
  }
  say "netlist: [llength $ports] ports, [llength $bits] bits"

  # Write a top that wires every port of the block to a top port of the same name
  set top [file join $check_dir top_func_${model_corner}_$corner.v]
  file mkdir $check_dir
  set handle [open $top w]
  puts $handle "module views_top ([join [lmap port $ports { lindex $port 1 }] {, }]);"
  foreach port $ports {
    lassign $port direction name range
    puts $handle "  $direction $range $name;"
  }
  puts $handle "  jiaxing_sch scheduler ([join [lmap port $ports { format .%s(%s) [lindex $port 1] [lindex $port 1] }] {, }]);"
  puts $handle "endmodule"
  close $handle
  say "wrote $top"

  # Read the views into a fresh session
  read_lef $tech
  read_lef $abstract
  read_liberty $model
  read_verilog $top
  link_design views_top

  # Floorplan a die with a 20 um margin around the block and place it
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster jiaxing_sch]
  if {$master eq "NULL" || $master eq ""} {
    error "$abstract has no macro jiaxing_sch"
  }
  set margin 20
  set space [ord::microns_to_dbu $margin]
  set width [expr {[$master getWidth] + 2 * $space}]
  set height [expr {[$master getHeight] + 2 * $space}]
  $block setDieArea [odb::Rect die 0 0 $width $height]
  $block setCoreArea [odb::Rect core [expr {$space / 2}] [expr {$space / 2}] [expr {$width - $space / 2}] [expr {$height - $space / 2}]]
  place_macro -macro_name scheduler -location [list $margin $margin] -orientation R0 -exact
  set instance [$block findInst scheduler]
  set box [$instance getBBox]
  say [format "top die %.3f x %.3f um, block at (%.3f, %.3f) to (%.3f, %.3f) um" \
    {*}[lmap value [list $width $height [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
} message]} {
  fail "read: $message"
  verdict 2
}

# Check each netlist port's pin: present in the abstract and the model, on its edge and layers
if {[catch {
  set model_pins {}
  foreach pin [get_lib_pins */jiaxing_sch/*] {
    dict set model_pins [get_name $pin] 1
  }
  foreach {edge layers patterns} $edges {
    set count($edge) 0
    foreach layer $layers {
      set count($edge,$layer) 0
    }
  }
  set bad {}
  foreach bit $bits {
    regexp {^[^\[]+} $bit base
    set want ""
    foreach {edge layers patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $base]} {
          set want $edge
          set want_layers $layers
        }
      }
    }
    if {$want eq ""} {
      dict lappend bad "in no documented port group" $bit
      continue
    }
    set mterm [$master findMTerm $bit]
    if {$mterm eq "NULL" || $mterm eq ""} {
      dict lappend bad "missing in the abstract" $bit
      continue
    }
    if {![dict exists $model_pins $bit]} {
      dict lappend bad "missing in the model" $bit
      continue
    }

    # Find the edges that the pin's shapes touch and their layers
    set sides {}
    set shape_layers {}
    foreach pair [[$instance findITerm $bit] getGeometries] {
      lassign $pair layer rect
      set touched {}
      if {[$rect xMin] == [$box xMin]} { lappend touched west }
      if {[$rect xMax] == [$box xMax]} { lappend touched east }
      if {[$rect yMin] == [$box yMin]} { lappend touched south }
      if {[$rect yMax] == [$box yMax]} { lappend touched north }
      if {![llength $touched]} {
        lappend touched inside
      }
      foreach side $touched {
        if {$side ni $sides} {
          lappend sides $side
        }
      }
      if {[$layer getName] ni $shape_layers} {
        lappend shape_layers [$layer getName]
      }
    }
    set layers_ok [llength $shape_layers]
    foreach name $shape_layers {
      if {$name ni $want_layers} {
        set layers_ok 0
      }
    }
    if {$sides ne [list $want] || !$layers_ok} {
      dict lappend bad "off the documented edge or layer" "$bit on [join $sides /] [join $shape_layers /], not $want [join $want_layers /]"
      continue
    }
    incr count($want)
    foreach name $shape_layers {
      incr count($want,$name)
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni $bits} {
      dict lappend bad "in the abstract but not in the netlist" [$mterm getName]
    }
  }
  foreach {edge layers patterns} $edges {
    say "pins: $edge $count($edge) ([join [lmap layer $layers { format "%s %d" $layer $count($edge,$layer) }] {, }])"
  }
  dict for {problem names} $bad {
    foreach name [lrange $names 0 9] {
      say "pins: $name, $problem"
    }
    fail "pins: [llength $names] of [llength $bits] $problem"
  }
  if {![dict size $bad]} {
    say "pins: all [llength $bits] netlist ports have their pin on the documented edge and layer"
  }
} message]} {
  fail "pins: cannot check the pins: $message"
}

# Read the block's timing
set clock_row {}
set inputs {}
set outputs {}
set block_arcs {}
set handle [open $block_table]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  set sizes {clock 8 input 6 output 3 arc 6}
  if {![dict exists $sizes [lindex $fields 0]] || [llength $fields] != [dict get $sizes [lindex $fields 0]]} {
    fail "timing: cannot read line $number of $block_table"
    continue
  }
  switch -- [lindex $fields 0] {
    clock  { set clock_row [lrange $fields 1 end] }
    input  { dict set inputs [lindex $fields 1] [lrange $fields 2 end] }
    output { dict set outputs [lindex $fields 1] [lindex $fields 2] }
    arc    { lappend block_arcs [lrange $fields 1 end] }
  }
}
close $handle
foreach interface {intake grants crossbar egress ahb} {
  if {![llength [lsearch -all -index 0 $block_arcs $interface]]} {
    fail "timing: $block_table has no arc of the $interface interface"
  }
}
if {![llength $clock_row]} {
  fail "timing: $block_table has no clock line"
  verdict 2
}

# Give the top the slews and loads that the block's constraints give its ports, so that each
# model table is read where the block was timed, and derate the macro as the block's cells
if {[catch {
  lassign $clock_row clock_port late_driver early_driver clock_max_rise clock_min_rise clock_max_fall clock_min_fall
  create_clock -name clk -period 851 [get_ports $clock_port]
  set_propagated_clock [all_clocks]
  set_input_transition -max -rise $clock_max_rise [get_ports $clock_port]
  set_input_transition -min -rise $clock_min_rise [get_ports $clock_port]
  set_input_transition -max -fall $clock_max_fall [get_ports $clock_port]
  set_input_transition -min -fall $clock_min_fall [get_ports $clock_port]
  dict for {port slews} $inputs {
    lassign $slews max_rise min_rise max_fall min_fall
    set_input_transition -max -rise $max_rise [get_ports $port]
    set_input_transition -min -rise $min_rise [get_ports $port]
    set_input_transition -max -fall $max_fall [get_ports $port]
    set_input_transition -min -fall $min_fall [get_ports $port]
    set_input_delay 0 -clock clk [get_ports $port]
  }
  dict for {port load} $outputs {
    set_load $load [get_ports $port]
    set_output_delay 0 -clock clk [get_ports $port]
  }
  set_timing_derate -cell_delay -late [expr {1 + $derate}] [get_cells scheduler]
  set_timing_derate -cell_delay -early [expr {1 - $derate}] [get_cells scheduler]
  say [format "timing: clock slew %.2f/%.2f ps, cell derate %.0f%%, tolerance %.1f ps; block values exclude the clock driver (%.2f ps late, %.2f ps early)" \
    $clock_max_rise $clock_min_rise [expr {100 * $derate}] $tolerance $late_driver $early_driver]
} message]} {
  fail "timing: cannot constrain the top: $message"
  verdict 2
}

# Time each arc of the model and compare it with the block
# A check arc is the path end's margin; a clock-to-output arc is the arrival at the port,
# since the top's clock reaches the macro at 0.
say [format "timing: %-8s %-10s %-16s %9s %9s %7s" interface arc port model block diff]
set worst 0.0
set worst_arc ""
set beyond 0
foreach row $block_arcs {
  lassign $row interface kind port block_value
  if {[catch {
    if {![string is double -strict $block_value]} {
      error "block value '$block_value' is no number"
    }
    set side [dict get {setup max hold min output-max max output-min min} $kind]
    if {$kind in {setup hold}} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {![llength $ends]} {
      error "the model gives no $side path"
    }
    set end [lindex $ends 0]
    if {$kind in {setup hold}} {
      set model_value [expr {[$end margin] * 1e12}]
    } else {
      set model_value [expr {[$end data_arrival_time] * 1e12}]
    }
  } message]} {
    fail "timing: $kind $port: $message"
    continue
  }

  set difference [expr {$model_value - $block_value}]
  set mark [expr {abs($difference) > $tolerance ? "  FAIL" : ""}]
  say [format "timing: %-8s %-10s %-16s %9.2f %9.2f %+7.2f%s" $interface $kind $port $model_value $block_value $difference $mark]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_arc "$kind $port"
  }
  if {$mark ne ""} {
    incr beyond
  }
}
set summary [format "largest difference %+.2f ps at %s" $worst $worst_arc]
say "timing: [llength $block_arcs] arcs, $summary"
if {$beyond} {
  fail "timing: $beyond of [llength $block_arcs] arcs differ by more than $tolerance ps, $summary"
}

verdict
