# Block timing at the view ports

proc say {text} {
  puts "views: $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Worst path from or to one port
# The worst output path is the latest or earliest arrival, which need not have the least
# slack, since the pessimism removed on the clock differs from one register to the next.
proc worst_path {port kind} {
  set side [dict get {setup max hold min output-max max output-min min} $kind]
  if {$kind in {setup hold}} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -endpoint_path_count 20 -unique_paths_to_endpoint]
  }
  if {![llength $ends]} {
    error "no $side path at $port"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    set time [$end data_arrival_time]
    if {$kind eq "output-max" && $time > [$worst data_arrival_time] || $kind eq "output-min" && $time < [$worst data_arrival_time]} {
      set worst $end
    }
  }
  return $worst
}

proc picoseconds {seconds} {
  expect_number $seconds
  return [expr {$seconds * 1e12}]
}

proc expect_number {value} {
  if {![string is double -strict $value]} {
    error "not a number: '$value'"
  }
}

# Ports timed for each interface: inputs get setup and hold, outputs both clock-to-output sides
set arcs {
  intake   {in_valid[0] in_pointer[0] in_pointer[479] in_credit[0] in_credit[31]}
  grants   {gnt_valid[0] gnt_valid[31] gnt_output[0] gnt_output[159]}
  crossbar {xbar_valid[0] xbar_valid[31] xbar_input[0] xbar_input[159]}
  egress   {eg_stop[0] eg_stop[31]}
  ahb      {ahb_hsel ahb_haddr[2] ahb_hwdata[0] ahb_hrdata[0] ahb_hrdata[31] ahb_hreadyout}
}

if {[catch {
  set corner [setting CORNER]
  if {$corner ni {slow typical fast}} {
    error "CORNER is $corner, not slow, typical or fast"
  }
  set database [need_file [setting BLOCK_DB]]
  set parasitics [need_file [setting BLOCK_SPEF]]
  set sdc [need_file [setting SDC_FILE]]
  set check_dir [setting CHECK_DIR]
  set root [file dirname [file dirname [file normalize [info script]]]]
  file mkdir $check_dir
  set table [file join $check_dir block_func_$corner.tsv]
  file delete $table

  # Read the libraries of one corner as the flow does
  set ::env(FLOW_DIR) $root/flow
  set ::env(REV) views
  set ::env(BUILD_DIR) [file join $check_dir block_$corner]
  set corners [list $corner]
  source $root/flow/config.tcl

  say "reading $database and $parasitics at the $corner corner"
  read_db $database
  read_spef $parasitics

  # Time the block as sign-off does, behind the tree in the func mode
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set clock [lindex [get_clocks clk] 0]
  if {$clock eq ""} {
    error "no clock clk"
  }
  set clock_port [get_full_name [lindex [$clock sources] 0]]

  # Find the clock driver's delay at the clock port, late and early
  # The constraints drive every input through a buffer that the model leaves out, and the
  # timer folds that buffer's delay into the port's arrival, so it is taken off each arc.
  set probe [lindex [dict get $arcs grants] 0]
  foreach side {max min} {
    with_output_to_variable text {report_checks -to [get_ports $probe] -path_delay $side -format full_clock_expanded -digits 4}
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) \\^ [string map {[ \\[ ] \\]} $clock_port] \\(in\\)\\s*$" $text -> delay arrival]} {
      error "no arrival at $clock_port in the $side path to $probe"
    }
    set driver($side) $arrival
  }
  say [format "clock driver at %s: %.2f ps late, %.2f ps early" $clock_port $driver(max) $driver(min)]

  set clock_slews [lmap key {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} { get_property [get_ports $clock_port] $key }]
  foreach slew $clock_slews {
    expect_number $slew
  }
  set rows [list [join [list clock $clock_port $driver(max) $driver(min) {*}$clock_slews] \t]]

  dict for {interface ports} $arcs {
    foreach port $ports {
      set object [get_ports $port]
      if {$object eq ""} {
        error "no port $port"
      }
      set direction [get_property $object direction]

      # Record what the top must give the model: the slews at an input, the load at an output
      if {$direction eq "input"} {
        set slews [lmap key {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} { get_property $object $key }]
        foreach slew $slews {
          expect_number $slew
        }
        lappend rows [join [list input $port {*}$slews] \t]
        set kinds {setup hold}
      } else {
        with_output_to_variable text {report_net [get_full_name [get_nets -of_objects $object]]}
        if {![regexp -line "^\\s*[string map {[ \\[ ] \\]} $port] output port pin (\[0-9.\]+)" $text -> load]} {
          error "no load on $port in the net report"
        }
        lappend rows [join [list output $port $load] \t]
        set kinds {output-max output-min}
      }

      # Time each side from the port pin, after the driver
      foreach kind $kinds {
        set end [worst_path $port $kind]
        set points [get_property $end points]
        set start [get_property [lindex $points 0] arrival]
        set finish [get_property [lindex $points end] arrival]
        expect_number $start
        expect_number $finish
        set data [expr {$finish - $start}]
        switch $kind {
          setup {
            set latency [expr {[picoseconds [$end target_clk_delay]] - $driver(min)}]
            set value [expr {$data - $latency + [picoseconds [$end margin]]}]
            set detail [format "data %.2f, capture clock %.2f, setup %.2f" $data $latency [picoseconds [$end margin]]]
          }
          hold {
            set latency [expr {[picoseconds [$end target_clk_delay]] - $driver(max)}]
            set value [expr {$latency - $data + [picoseconds [$end margin]]}]
            set detail [format "data %.2f, capture clock %.2f, hold %.2f" $data $latency [picoseconds [$end margin]]]
          }
          output-max {
            set value [expr {[picoseconds [$end data_arrival_time]] - $driver(max)}]
            set detail [format "from %s" [get_full_name [get_property $end startpoint]]]
          }
          output-min {
            set value [expr {[picoseconds [$end data_arrival_time]] - $driver(min)}]
            set detail [format "from %s" [get_full_name [get_property $end startpoint]]]
          }
        }
        lappend rows [join [list arc $interface $kind $port [format %.3f $value] $detail] \t]
        say [format "%-8s %-10s %-16s %9.2f ps  (%s)" $interface $kind $port $value $detail]
      }
    }
  }

  # Write the table for the top
  set handle [open $table.new w]
  puts $handle "# block timing at the $corner corner, func mode, from $database"
  puts $handle [join $rows \n]
  close $handle
  file rename -force $table.new $table
} message]} {
  puts "views check: FAIL (block timing: $message)"
  exit 2
}

say "wrote $table"
