# Hold and slew ECO on the routed top, driven by flat timing
#
# Reads the routed top (eco_input.odb), the hold misses that flat timing
# found at the top's own endpoints (ECO_ENDPOINTS: lines of pin and slack),
# and repairs them with a delay cell in front of each pin, where the slow
# corner leaves the setup slack for it. Pins over the slew and capacitance
# limits are repaired as well. Only changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_input.spef
}

set block [ord::get_db_block]
set hold_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1}
set setup_reserve 0.3

# The worst miss of each top-level endpoint over every mode and corner
set misses {}
set channel [open $::env(ECO_ENDPOINTS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 2} continue
  lassign $line name slack
  if {[string match u_lane*/* $name]} continue
  if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
    dict set misses $name $slack
  }
}
close $channel
puts "ECO: [dict size $misses] top-level endpoints miss hold in flat timing"

remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# A delay cell in front of each endpoint that misses hold
set index 0
dict for {name slack} $misses {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "ECO: $name is not in the top's netlist, left alone"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $setup_reserve} {
    puts [format "ECO: %s misses hold by %.3f ns but has only %.3f ns of setup slack, left alone" $name $slack $setup]
    continue
  }
  set cell [lindex $hold_cells [expr {$slack < -0.15 ? 1 : 0}]]
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  puts [format "ECO: %s misses hold by %.3f ns, %s in front of it" $name $slack $cell]
  incr index
}

# Slew and capacitance on the routed wires
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
check_placement -verbose

# Nets of new and moved cells lose their wires and are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
puts "ECO: $index delay cells"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
