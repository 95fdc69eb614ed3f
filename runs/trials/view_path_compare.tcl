# Worst view_match paths in full, hierarchical or flat, one corner a session (sta)
# VIEW_COMPARE_LEVEL hierarchical|flat, VIEW_COMPARE_CORNER, VIEW_COMPARE_TOP, VIEW_COMPARE_LANE,
# VIEW_COMPARE_VIEWS, VIEW_COMPARE_OUT (report file)
set level $::env(VIEW_COMPARE_LEVEL)
set corner $::env(VIEW_COMPARE_CORNER)
set top $::env(VIEW_COMPARE_TOP)
set lane $::env(VIEW_COMPARE_LANE)
set pdk $::env(PDK_ROOT)

# Libraries and netlists as view_match reads them
read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
if {$level eq "hierarchical"} {
  read_liberty $::env(VIEW_COMPARE_VIEWS)/lane_$corner.lib
} else {
  read_verilog $lane/layout/final.v
}
read_verilog $top/layout/final.v
link_design binner

read_spef $top/parasitics/$corner.spef
if {$level eq "flat"} {
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $instance $lane/parasitics/$corner.spef
  }
}

unset -nocomplain ::env(SDC_TEST_PINS)
set ::clock_tree_built 1
read_sdc sdc/binner/func.sdc
set_propagated_clock [all_clocks]

set report [open $::env(VIEW_COMPARE_OUT) w]
proc section {title} {
  puts $::report "\n==== $title"
}
proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  puts $::report [sta::redirect_string_end]
}
proc checks {arguments} {
  captured report_checks {*}$arguments -format full_clock_expanded -fields {slew cap input_pins} -digits 4
}

# Worst rows of each group in vm_trial_b
# {corner check lane start end-hierarchical end-flat through}
set rows {
  {ss_100C_1v60 max u_lane2 state bank2/read_data[5]$_DFFE_PP_ {} u_lane2/read_data[5]$_DFF_P_/D u_lane2/state_read_data[5]}
  {ss_100C_1v60 max u_lane0 state bank0/read_data[1]$_DFFE_PP_ {} u_lane0/read_data[1]$_DFF_P_/D u_lane0/state_read_data[1]}
  {ss_100C_1v60 min u_lane2 cmd u_broadcast/cmd_valid$_DFF_PN0_ {} u_lane2/beat_valid$_DFF_PN0_/D u_lane2/cmd_valid}
  {ss_100C_1v60 min u_lane0 cmd u_broadcast/cmd_valid$_DFF_PN0_ {} u_lane0/beat_valid$_DFF_PN0_/D u_lane0/cmd_valid}
  {ss_100C_1v60 max u_lane0 link {} u_allocator0/g_buffer[0].u_buffer/storage[0][2]$_DFFE_PP_/DE u_allocator0/g_buffer[0].u_buffer/storage[0][2]$_DFFE_PP_/DE u_lane0/link_valid}
  {ss_100C_1v60 max u_lane3 link {} u_allocator1/g_buffer[1].u_buffer/storage[0][16]$_DFFE_PP_/DE u_allocator1/g_buffer[1].u_buffer/storage[0][16]$_DFFE_PP_/DE u_lane3/link_valid}
  {ff_n40C_1v95 min u_lane2 cmd u_broadcast/cmd_valid$_DFF_PN0_ {} u_lane2/beat_valid$_DFF_PN0_/D u_lane2/cmd_valid}
  {ff_n40C_1v95 min u_lane0 cmd u_broadcast/cmd_valid$_DFF_PN0_ {} u_lane0/beat_valid$_DFF_PN0_/D u_lane0/cmd_valid}
}
foreach row $rows {
  lassign $row row_corner side instance group start end flat_end through
  if {$row_corner ne $corner} continue
  set arguments [list -path_delay $side -through [get_pins $through]]
  if {$start ne ""} {
    lappend arguments -from [get_cells $start]
  }
  set finish [expr {$level eq "flat" ? $flat_end : $end}]
  if {$finish ne ""} {
    lappend arguments -to [get_pins $finish]
  }
  section "$corner $side $instance $group $level: $arguments"
  checks $arguments
}

# Lane clock pins and the lane pins of the rows
section "$corner clock at the lane pins"
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  captured report_net -digits 4 [get_full_name [get_nets -of_objects [get_pins $instance/clk]]]
}
foreach pin {u_lane0/clk u_lane2/clk u_lane0/cmd_valid u_lane2/cmd_valid u_lane0/state_read_data[1] u_lane2/state_read_data[5] u_lane0/link_valid} {
  captured report_slews -digits 4 [get_pins $pin]
}

# Loads at the lane boundary of the link and state rows
section "$corner boundary nets"
foreach pin {u_lane0/link_valid u_lane2/state_read_data[5] u_lane2/cmd_valid} {
  foreach net [get_nets -quiet -of_objects [get_pins $pin]] {
    captured report_net -digits 4 [get_full_name $net]
  }
}
if {$level eq "flat"} {
  foreach pin {u_lane0/output263/X} {
    captured report_net -digits 4 [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
  captured report_dcalc -digits 4 -from [get_pins u_lane0/output263/A] -to [get_pins u_lane0/output263/X] -max
} else {
  captured report_dcalc -digits 4 -from [get_pins u_lane0/clk] -to [get_pins u_lane0/link_valid] -max
}
captured report_dcalc -digits 4 -from [get_pins {bank2/read_data[5]$_DFFE_PP_/CLK}] -to [get_pins {bank2/read_data[5]$_DFFE_PP_/Q}] -max
close $report
