# Flat top with the lane parasitics read before or after the top's (sta, one corner)
# VIEW_ORDER_FIRST top|lane, VIEW_ORDER_CORNER, VIEW_ORDER_TOP, VIEW_ORDER_LANE, VIEW_ORDER_OUT (report file)
set corner $::env(VIEW_ORDER_CORNER)
set top $::env(VIEW_ORDER_TOP)
set lane $::env(VIEW_ORDER_LANE)
set pdk $::env(PDK_ROOT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $lane/layout/final.v
read_verilog $top/layout/final.v
link_design binner

if {$::env(VIEW_ORDER_FIRST) eq "top"} {
  read_spef $top/parasitics/$corner.spef
}
foreach instance $lanes {
  read_spef -path $instance $lane/parasitics/$corner.spef
}
if {$::env(VIEW_ORDER_FIRST) eq "lane"} {
  read_spef $top/parasitics/$corner.spef
}

unset -nocomplain ::env(SDC_TEST_PINS)
set ::clock_tree_built 1
read_sdc sdc/binner/func.sdc
set_propagated_clock [all_clocks]

set report [open $::env(VIEW_ORDER_OUT) w]
proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  puts $::report [sta::redirect_string_end]
}

# Lane output nets and the link rows
foreach instance $lanes {
  captured report_net -digits 4 [get_full_name [get_nets -of_objects [get_pins $instance/link_valid]]]
  set worst [lindex [find_timing_paths -through [get_pins $instance/link_*] -path_delay max -sort_by_slack] 0]
  puts $report [format "%s link setup %.4f" $instance [get_property $worst slack]]
}
captured report_checks -path_delay max -through [get_pins u_lane0/link_valid] -format full -fields {slew cap input_pins} -digits 4
close $report
