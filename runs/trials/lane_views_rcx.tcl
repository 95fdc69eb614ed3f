# Lane timing view at one corner on OpenRCX parasitics with sign-off's rules (openroad, trial of view_match_1)
set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
file mkdir $work $::env(VIEW_DIR)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_db $::env(VIEW_DB)

# Extraction as sign-off runs it
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $work/lane_$corner.spef

# Constraints as write_views.tcl reads them, without the clock driver
unset -nocomplain ::env(SDC_TEST_PINS)
set ::clock_tree_built 1
set channel [open sdc/lane/func.sdc]
set constraints [read $channel]
close $channel
set constraints [regsub -line {^set_driving_cell .*\[get_ports clk\]$} $constraints "# clock driver left out"]
set channel [open $work/lane_view_$corner.sdc w]
puts $channel $constraints
close $channel
read_sdc $work/lane_view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $work/lane_$corner.spef
report_parasitic_annotation

# Variant B: the clock edge the inner lanes see at their pin
if {[info exists ::env(VIEW_CLOCK_SLEW)]} {
  set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk]
  puts "clk input transition $::env(VIEW_CLOCK_SLEW) ns"
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lane_$corner -cell_name lane $::env(VIEW_DIR)/lane_$corner.lib
