# Clock skew and insertion delay after the clock tree

set failed 0

proc say {text} {
  puts "clock-tree: $text"
  flush stdout
}

proc verdict {name passed text} {
  global failed
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  if {!$passed} {
    incr failed
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# Arrivals of the active clock edge at register clock pins, midway between early and late:
# a dict of corner -> pin name -> ps
proc register_arrivals {clock pins edge corners} {
  if {$edge eq "rise"} {
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
  } else {
    set pattern "\\($clock v\\) r \\S+ f (\\S+):(\\S+)"
  }
  set found {}
  foreach pin $pins {
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      if {[regexp $pattern $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
        dict set found $corner [get_full_name $pin] [expr {($early + $late) / 2.0}]
      }
    }
  }
  return $found
}

# Read the settings from the environment.
# The port limit is the larger of PORT_SKEW_PCT of the period and PORT_SKEW_PS.
# Exit status: 0 when every check passes, 1 when one fails, 2 when the input can't be measured.
if {[catch {
  set def [setting CHECK_DEF ""]
  set sdc [setting SDC_FILE ""]
  set clock_name [setting CHECK_CLOCK clk]
  set corners [setting CHECK_CORNERS {slow typical fast}]
  set port_pct [setting PORT_SKEW_PCT 5]
  set port_ps [setting PORT_SKEW_PS 30]
  set skew_limit [setting SKEW_LIMIT_PS none]
  set ::env(SIGNOFF_MODE) [setting SIGNOFF_MODE func]
  set root [file dirname [file dirname [file normalize [info script]]]]
  if {![file readable $def]} {
    error "cannot read $def"
  }

  # Read the views of the flow and the layout
  set ::env(FLOW_DIR) $root/flow
  set ::env(REV) check
  if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file join [pwd] build checks clock_tree]
  }
  source $root/flow/config.tcl
  say "reading $def"
  read_def $def
  set_layout_rules
  set_wire_rc -clock -layer M5

  # Time the tree with the constraints as sign-off reads them
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set clock [lindex [get_clocks $clock_name] 0]
  if {$clock eq ""} {
    error "no clock $clock_name"
  }
  set period [expr {[$clock period] * 1e12}]
  set bar [expr {max($port_pct / 100.0 * $period, $port_ps)}]
  say "clock $clock_name, period [format %.1f $period] ps, port registers within [format %.1f $bar] ps of the mean"

  # Registers of the tree: flops, not macros or clock gates
  set sinks {}
  set macro_sinks {}
  foreach edge {rise fall} {
    set pins {}
    set macro_pins {}
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $pin
        continue
      }
      set gate 0
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      if {!$gate} {
        lappend pins $pin
      }
    }
    set sinks [dict merge $sinks [register_arrivals $clock_name $pins $edge $corners]]
    set macro_sinks [dict merge $macro_sinks [register_arrivals $clock_name $macro_pins $edge $corners]]
  }
  if {![dict size $sinks]} {
    error "no register is reached by a propagated $clock_name"
  }

  # Count the registers that a clock port drives with no tree between
  set untreed 0
  foreach source [$clock sources] {
    set net [[ord::get_db_block] findNet [get_full_name $source]]
    if {$net eq "NULL"} {
      set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    }
    foreach iterm [$net getITerms] {
      set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {[dict exists [lindex [dict values $sinks] 0] $pin]} {
        incr untreed
      }
    }
  }

  # Port registers: those that take an input port's data or drive an output port
  set data_inputs {}
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] in {0 1}} continue
    lappend data_inputs $port
  }
  set at_ports {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set at_ports [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set at_ports [get_full_name [$pin instance]] 1
  }
} message]} {
  puts "FAIL read: $message"
  exit 2
}

# Insertion delay and skew at each corner
set port_worst 0.0
set port_where ""
set skew_worst 0.0
set ideal 0
foreach corner $corners {
  if {![dict exists $sinks $corner]} {
    puts "FAIL read: no arrivals at the $corner corner"
    exit 2
  }
  set arrivals [dict get $sinks $corner]
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  if {$high <= 0} {
    incr ideal
  }
  set skew_worst [expr {max($skew_worst, $high - $low)}]
  say "$corner: [llength $times] registers, insertion [format %.1f $low] to [format %.1f $high] ps, mean [format %.1f $mean] ps, skew [format %.1f [expr {$high - $low}]] ps"

  if {[dict exists $macro_sinks $corner]} {
    set macro_times [dict values [dict get $macro_sinks $corner]]
    set macro_low [tcl::mathfunc::min {*}$macro_times]
    set macro_high [tcl::mathfunc::max {*}$macro_times]
    set macro_off [expr {max(abs($macro_low - $mean), abs($macro_high - $mean))}]
    say "$corner: [llength $macro_times] macro clock pins, insertion [format %.1f $macro_low] to [format %.1f $macro_high] ps, furthest [format %.1f $macro_off] ps from the registers' mean"
  }

  set port_times {}
  set furthest 0.0
  set furthest_pin ""
  dict for {pin time} $arrivals {
    if {![dict exists $at_ports [file dirname $pin]]} continue
    lappend port_times $time
    set offset [expr {abs($time - $mean)}]
    if {$offset > $furthest} {
      set furthest $offset
      set furthest_pin $pin
    }
  }
  if {![llength $port_times]} {
    say "$corner: no port registers"
    continue
  }
  set port_low [tcl::mathfunc::min {*}$port_times]
  set port_high [tcl::mathfunc::max {*}$port_times]
  say "$corner: [llength $port_times] port registers, insertion [format %.1f $port_low] to [format %.1f $port_high] ps, skew [format %.1f [expr {$port_high - $port_low}]] ps, furthest [format %.1f $furthest] ps from the mean at $furthest_pin"
  if {$furthest > $port_worst} {
    set port_worst $furthest
    set port_where "$furthest_pin at $corner"
  }
}

verdict tree [expr {!$ideal && $untreed <= 1}] "[dict size [lindex [dict values $sinks] 0]] registers reached, $untreed of them straight from the clock port"
verdict port-skew [expr {$port_worst <= $bar}] "furthest port register [format %.1f $port_worst] ps from the mean ($port_where), limit [format %.1f $bar] ps"
if {$skew_limit ne "none"} {
  verdict skew [expr {$skew_worst <= $skew_limit}] "[format %.1f $skew_worst] ps between the earliest and latest register, limit $skew_limit ps"
}
exit [expr {$failed ? 1 : 0}]
