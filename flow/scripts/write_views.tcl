# Lane abstract and one timing view, for the corner in VIEW_CORNER. One corner
# per session, since with several loaded every view gets the slow corner's
# clock-to-output times.

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional constraints as sign-off reads them, less the clock pin's driver.
# The top drives that pin through its own tree, and with the driver the
# fast view carried its 0.14 ns and slow edge into every arc, which made the
# top see the lane's outputs 0.15 ns later than flat timing does.
unset -nocomplain ::env(SDC_TEST_PINS)
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
set channel [open $::env(SDC_SOURCE)]
set constraints [read $channel]
close $channel
set constraints [regsub -line {^set_driving_cell .*\[get_ports clk\]$} $constraints "# clock driver left out"]
set view_sdc $::env(OBJECTS_DIR)/lane_view_$corner.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel
read_sdc $view_sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name lane_$corner -cell_name lane $::env(VIEW_DIR)/lane_$corner.lib
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/lane.lef
}
