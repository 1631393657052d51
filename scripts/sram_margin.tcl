# SRAM timing margin

proc say {text} {
  puts "sram margin: $text"
  flush stdout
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

proc picoseconds {seconds} {
  if {![string is double -strict $seconds]} {
    error "not a time: '$seconds'"
  }
  return [expr {$seconds * 1e12}]
}

# Worst path of a set, over every path group
proc worst_path {what side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "no $what path"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Table value of an SRAM arc before derating, from the delay calculation.
# The calculator prints each edge of the arc as a block headed "rclk ^ -> rdata_out[30] v".
proc liberty_value {clock_pin data_pin data_edge side} {
  set from [get_full_name $clock_pin]
  set to [get_full_name $data_pin]
  with_output_to_variable text [list report_dcalc -from $from -to $to -$side -digits 4]
  set head "[get_property $clock_pin name] ^ -> [get_property $data_pin name] $data_edge"
  foreach block [split [regsub -all {\n\.{10,}\n} $text \x00] \x00] {
    if {[lsearch -exact [lmap line [split $block \n] {string trim $line}] $head] < 0} continue
    if {[regexp -line {^(?:Delay|Check) = (-?[0-9.]+)\s*$} $block -> value]} {
      return [picoseconds [sta::time_ui_sta $value]]
    }
  }
  error "no '$head' value in the delay calculation of $from to $to"
}

if {[catch {
  set corner [setting CORNER slow]
  if {$corner ni {slow typical fast}} {
    error "CORNER is $corner, not slow, typical or fast"
  }
  set process [dict get {slow SS typical TT fast FF} $corner]
  set database [need_file [setting BLOCK_DB]]
  set parasitics [need_file [setting BLOCK_SPEF]]
  set sdc [need_file [setting SDC_FILE]]
  set revision [setting REV]
  setting BUILD_DIR
  set root [file dirname [file dirname [file normalize [info script]]]]

  # Libraries of one corner, as the flow reads them
  set corners [list $corner]
  source [need_file $root/flow/config.tcl]

  # Routed block
  say "reading $database and $parasitics at $process ($corner)"
  read_db $database
  read_spef $parasitics

  # Func constraints behind the clock tree
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # SRAM pins
  set srams [get_cells -filter "ref_name == fakeregfile_32x46" *]
  if {![llength $srams]} {
    error "no fakeregfile_32x46 instance in $database"
  }
  set read_clocks [get_pins -of_objects $srams -filter "name == rclk"]
  set data_inputs [get_pins -of_objects $srams -filter "direction == input && !is_clock"]
  if {[llength $read_clocks] != [llength $srams] || ![llength $data_inputs]} {
    error "[llength $srams] SRAMs with [llength $read_clocks] rclk pins and [llength $data_inputs] data inputs"
  }
  say "[llength $srams] SRAMs, [llength $data_inputs] data, address and enable inputs"

  # Paths launched at rclk
  set rows {}
  foreach {check side limit} {setup max "max clock-to-output" hold min "min clock-to-output"} {
    say "timing $check paths launched by the SRAMs"
    set end [worst_path "launched $check" $side -from $read_clocks]
    set start [[$end path] start_path]
    set output [$start pin]
    set clock_pin [lindex [get_pins -of_objects [$output instance] -filter "name == rclk"] 0]
    set launch [picoseconds [sta::time_ui_sta [get_property $clock_pin arrival_${side}_rise]]]
    set timed [expr {[picoseconds [$start arrival]] - $launch}]
    set table [liberty_value $clock_pin $output [$start edge] $side]
    set slack [picoseconds [$end slack]]
    set at_zero [expr {$check eq "setup" ? $timed + $slack : $timed - $slack}]
    lappend rows [list "launched $check" $slack "rclk -> rdata_out" $timed $table $limit $at_zero \
      [get_full_name $output] [$start edge] [get_full_name [get_property $end endpoint]] [$end end_transition]]
  }

  # Paths captured at wclk and rclk
  foreach {check side limit} {setup max "max setup" hold min "max hold"} {
    say "timing $check paths captured by the SRAMs"
    set end [worst_path "captured $check" $side -to $data_inputs]
    set start [[$end path] start_path]
    set input [get_property $end endpoint]
    set clock_pin [[$end target_clk_path] pin]
    set timed [picoseconds [$end margin]]
    set table [liberty_value $clock_pin $input [$end end_transition] $side]
    set slack [picoseconds [$end slack]]
    set at_zero [expr {$timed + $slack}]
    lappend rows [list "captured $check" $slack "$check [get_property $clock_pin name] -> [get_property $input name]" \
      $timed $table $limit $at_zero [get_full_name [$start pin]] [$start edge] [get_full_name $input] [$end end_transition]]
  }

  # Worst paths in full
  set report_file [file join $report_dir sram_margin_$corner.txt]
  set paths_file [file join $report_dir sram_margin_${corner}_paths.txt]
  file delete $paths_file
  foreach {side objects} [list max [list -from $read_clocks] min [list -from $read_clocks] max [list -to $data_inputs] min [list -to $data_inputs]] {
    report_checks {*}$objects -path_delay $side -format full_clock_expanded -digits 3 >> $paths_file
  }
} message]} {
  puts "sram margin: FAIL ($message)"
  exit 2
}

# Table
# The derate is the timed value over the Liberty table value, so it shows what the timer applied.
set lines {}
lappend lines "SRAM margin of $revision at $process ($corner), func mode, [llength $srams] SRAMs, in ps"
lappend lines [format "%-15s %8s  %-26s %-29s %s" {} {} {} "   SRAM value" "at zero slack"]
lappend lines [format "%-15s %8s  %-26s %7s %7s  %-12s %-20s %8s %8s" \
  path slack "arc or check" timed Liberty derate limit timed Liberty]
set slacks {}
set limits {}
foreach row $rows {
  lassign $row name slack arc timed table limit at_zero
  if {$table == 0} {
    puts "sram margin: FAIL (Liberty value 0 for $arc)"
    exit 2
  }
  set derate [expr {$timed / $table}]
  if {abs($derate - 1.0) < 1e-4} {
    set kind none
  } else {
    set kind [expr {[string match *setup $name] ? "late" : "early"}]
  }
  set liberty_limit [expr {$at_zero / $derate}]
  lappend lines [format "%-15s %8.1f  %-26s %7.1f %7.1f  %5.3f %-6s %-20s %8.1f %8.1f" \
    $name $slack $arc $timed $table $derate $kind $limit $at_zero $liberty_limit]
  lappend slacks "$name [format %.1f $slack]"
  lappend limits "$limit [format %.1f $liberty_limit]"
}
lappend lines "Liberty limit = timed limit / derate; a launched hold limit under 0 means no clock-to-output breaks hold."
lappend lines ""
lappend lines "Worst paths"
foreach row $rows {
  lassign $row name - - - - - - from from_edge to to_edge
  lappend lines [format "%-15s %s %s -> %s %s" $name $from $from_edge $to $to_edge]
}

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
say "wrote $report_file and $paths_file"
say "$revision $process: slack [join $slacks {, }] ps; Liberty limits [join $limits {, }] ps"
