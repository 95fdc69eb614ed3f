# Clock slew and arrival at each lane's clk pin in the routed top, one corner (sta)
set corner $::env(PIN_CORNER)
set top $::env(PIN_TOP)
set libs $::env(PDK_ROOT)/sky130A/libs.ref

read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
if {[info exists ::env(PIN_LANE)]} {
  read_verilog $::env(PIN_LANE)/layout/final.v
} else {
  read_liberty $::env(PIN_VIEWS)/lane_$corner.lib
}
read_verilog $top/layout/final.v
link_design binner
read_spef $top/parasitics/$corner.spef
if {[info exists ::env(PIN_LANE)]} {
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(PIN_LANE)/parasitics/$corner.spef
  }
}

unset -nocomplain ::env(SDC_TEST_PINS)
set ::clock_tree_built 1
read_sdc sdc/binner/func.sdc
set_propagated_clock [all_clocks]

# Flat: the lane's two clock root buffers stand in for its pin
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  if {[info exists ::env(PIN_LANE)]} {
    foreach root {clkbuf_0_clk clkbuf_regs_0_clk} {
      set pin [get_pins $lane/$root/A]
      puts [format "root %s %s %s slew_rise %.3f arrival_rise %.3f %.3f" $lane $root $corner \
        [get_property $pin slew_max_rise] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    continue
  }
  set pin [get_pins $lane/clk]
  set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  puts [format "pin %s %s slew_rise %.3f slew_fall %.3f arrival_rise %.3f %.3f driver %s" $lane $corner \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $driver]
}
