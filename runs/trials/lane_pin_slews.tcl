# Transitions the top delivers at the lane copies' inputs, with the lanes as views (sta, one corner)
# VIEW_SLEW_CORNER, VIEW_SLEW_TOP, VIEW_SLEW_VIEWS, VIEW_SLEW_OUT (folder)
set corner $::env(VIEW_SLEW_CORNER)
set top $::env(VIEW_SLEW_TOP)
set out $::env(VIEW_SLEW_OUT)
set pdk $::env(PDK_ROOT)
file mkdir $out

read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $::env(VIEW_SLEW_VIEWS)/lane_$corner.lib
read_verilog $top/layout/final.v
link_design binner
read_spef $top/parasitics/$corner.spef

unset -nocomplain ::env(SDC_TEST_PINS)
set ::clock_tree_built 1
read_sdc sdc/binner/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Per lane input: max of the late slews and min of the early ones over the four copies
set table [open $out/top_slews_$corner.txt w]
set commands [open $out/top_slews_$corner.tcl w]
puts $table [format "%-24s %-8s %8s %8s %8s %8s  %s" port edge lane0 lane1 lane2 lane3 "max / min"]
foreach port [get_pins u_lane0/*] {
  set name [string range [get_full_name $port] [string length u_lane0/] end]
  if {[get_property $port direction] ne "input" || $name in {clk VDD VSS}} continue
  foreach edge {rise fall} {
    set late {}
    set early {}
    foreach instance $lanes {
      set pin [get_pins $instance/$name]
      lappend late [get_property $pin slew_max_$edge]
      lappend early [get_property $pin slew_min_$edge]
    }
    set worst [tcl::mathfunc::max {*}$late]
    set best [tcl::mathfunc::min {*}$early]
    puts $table [format "%-24s %-8s %8.4f %8.4f %8.4f %8.4f  %.4f / %.4f" $name $edge {*}$late $worst $best]
    puts $commands [format "set_input_transition -%s -max %.4f \[get_ports {%s}\]" $edge $worst $name]
    puts $commands [format "set_input_transition -%s -min %.4f \[get_ports {%s}\]" $edge $best $name]
  }
}
close $table
close $commands

# Output nets of the link rows, for the load the view's arcs see
foreach instance $lanes {
  report_net -digits 4 [get_full_name [get_nets -of_objects [get_pins $instance/link_valid]]]
}
