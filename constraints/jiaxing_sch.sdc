# Jiaxing-SCH constraints

# Select the mode, func or shift, from SIGNOFF_MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "jiaxing_sch.sdc: unknown mode $mode"
}

# Ports by interface
set intake_inputs [get_ports {in_valid[*] in_kind[*] in_output[*] in_pointer[*] in_eop[*]}]
set intake_outputs [get_ports {in_credit[*]}]
set grant_outputs [get_ports {gnt_valid[*] gnt_output[*]}]
set xbar_outputs [get_ports {xbar_valid[*] xbar_input[*]}]
set egress_inputs [get_ports {eg_stop[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_input [get_ports rst_n]

# Clock clk, in ps as the libraries count
if {$mode eq "func"} {
  set period 851
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Capture runs at the functional period, so the scan enable is held low there.
# In shift it stays free, so that the clock gates pass the clock and the scan paths are timed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads, in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
  # Intake link
  set_input_delay {*}$outside -max 425 $intake_inputs
  set_input_delay {*}$outside -min 0 $intake_inputs
  set_output_delay {*}$outside -max 425 $intake_outputs
  set_output_delay {*}$outside -min 0 $intake_outputs

  # Grants
  set_output_delay {*}$outside -max 425 $grant_outputs
  set_output_delay {*}$outside -min 0 $grant_outputs

  # Crossbar select
  set_output_delay {*}$outside -max 340 $xbar_outputs
  set_output_delay {*}$outside -min 0 $xbar_outputs

  # Egress backpressure
  set_input_delay {*}$outside -max 380 $egress_inputs
  set_input_delay {*}$outside -min 0 $egress_inputs

  # AHB-Lite
  set_input_delay {*}$outside -max 465 $ahb_inputs
  set_input_delay {*}$outside -min 0 $ahb_inputs
  set_output_delay {*}$outside -max 465 $ahb_outputs
  set_output_delay {*}$outside -min 0 $ahb_outputs

  # Scan
  set_input_delay {*}$outside -max 465 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 465 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  set reset_bound [expr {$period - 465}]
} else {
  # Every port in shift
  set port_delay [expr {0.4 * $period}]
  set data_inputs [concat $intake_inputs $egress_inputs $ahb_inputs $scan_inputs]
  set data_outputs [concat $intake_outputs $grant_outputs $xbar_outputs $ahb_outputs $scan_outputs]
  set_input_delay {*}$outside -max $port_delay $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max $port_delay $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs

  set reset_bound [expr {$period - $port_delay}]
}

# Reset
# rst_n is asynchronous at the pin and feeds only the first stage of the reset synchronizer.
# Bound its wire to what the port budget leaves of the period, without the clock tree.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_input

# The synchronizer takes rst_n at any time, so its hold is not timed.
set_false_path -hold -from $reset_input
