# Lane alone as the views see it: worst-row paths and test models, one corner a session (sta)
# VIEW_CORNER, VIEW_WORK (views_work_b), VIEW_CLOCK_SLEW, VIEW_PROBE_OUT (folder),
# VIEW_PROBE_SLEW (ns at the functional inputs, or empty for the buf_2 driver)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_PROBE_OUT)
set lane [expr {[info exists ::env(VIEW_PROBE_LANE)] ? $::env(VIEW_PROBE_LANE) : "build/signoff/lane"}]
file mkdir $out

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_verilog $lane/layout/final.v
link_design lane

unset -nocomplain ::env(SDC_TEST_PINS)
set ::clock_tree_built 1
set channel [open $::env(VIEW_WORK)/lane_view_$corner.sdc]
set constraints [read $channel]
close $channel
set slew $::env(VIEW_PROBE_SLEW)
set variant [expr {$slew eq "" ? "b" : "slew"}]
if {$slew ne ""} {
  set constraints [regsub -line {^set_driving_cell .* \$functional_inputs$} $constraints "set_input_transition $slew \$functional_inputs"]
}
set channel [open $out/lane_view_${corner}_$variant.sdc w]
puts $channel $constraints
close $channel
read_sdc $out/lane_view_${corner}_$variant.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_WORK)/lane_$corner.spef
set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk]
set_clock_latency -source 0 [all_clocks]

set report [open $out/probe_${corner}_$variant.rpt w]
proc captured {title args} {
  sta::redirect_string_begin
  {*}$args
  puts $::report "\n==== $title\n[sta::redirect_string_end]"
}
proc paths {title} {
  set style {-format full_clock_expanded -fields {slew cap input_pins} -digits 4}
  captured "$title: state setup" report_checks -path_delay max -from [get_ports {state_read_data[5]}] -to [get_pins {read_data[5]$_DFF_P_/D}] {*}$style
  captured "$title: cmd hold" report_checks -path_delay min -from [get_ports cmd_valid] -to [get_pins {beat_valid$_DFF_PN0_/D}] {*}$style
  captured "$title: link output" report_checks -path_delay max -to [get_ports link_valid] {*}$style
}

paths "$variant"
write_timing_model -library_name lane_$corner -cell_name lane $out/lane_${corner}_$variant.lib

# Derates off, to see whether the model keeps them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
paths "$variant, derates off"
write_timing_model -library_name lane_$corner -cell_name lane $out/lane_${corner}_${variant}_noderate.lib
close $report
