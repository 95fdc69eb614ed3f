# Lane, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
  # Scan shift is off in operation. The flow leaves scan_en free, so that
  # its hold repair also covers the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set functional_inputs [get_ports {cmd_valid cmd_data[*] state_read_data[*] link_grant_valid link_grant_addr[*] link_exhausted link_done record_almost_full}]
set functional_outputs [get_ports {cmd_ready state_read state_read_addr[*] state_write state_write_addr[*] state_write_data[*] link_valid link_addr[*] link_data[*] record_valid record_data[*] status_*}]
set control_inputs [get_ports {rst_n lane_index[*] test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $functional_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $control_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]

# Boundary budgets
# Every functional port is registered inside the lane, so the lane keeps 40%
# of the period for its side and leaves 60% (7.2 ns) to the top's wires,
# collar muxes and capture registers. Where the routed top needs more, on
# either edge, the budget file gives the port that figure.
# The flow reads a copy of this file from its results folder, so the budget
# file is found from the flow's script folder there
set budget_file [file join [file dirname [info script]] budgets.tcl]
if {![file exists $budget_file] && [info exists ::env(FLOW_SCRIPTS)]} {
  set budget_file [file join $::env(FLOW_SCRIPTS) .. .. sdc lane budgets.tcl]
}
source $budget_file
foreach {ports budget} [dict get $lane_budgets func] {
  lassign $budget direction latest earliest
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $latest [get_ports $ports]
    set_input_delay {*}$outside -min $earliest [get_ports $ports]
  } else {
    set_output_delay {*}$outside -max $latest [get_ports $ports]
    set_output_delay {*}$outside -min $earliest [get_ports $ports]
  }
}

# Reset and lane number
# rst_n comes from the top's reset synchronizer on clk; its release gets half
# the core period on each side. lane_index is tied at the top, and a tenth of
# the period covers the tie cell and its wire.
set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max 1.2 [get_ports {lane_index[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {lane_index[*]}]

# Scan
set_input_delay {*}$outside -max 2.4 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2.4 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
