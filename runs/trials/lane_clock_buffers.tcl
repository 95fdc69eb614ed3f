# Clock buffer next to the clk pins of u_lane0 and u_lane3 on a copy of the routed top (openroad -threads 4, trial)
set work $::env(TRIAL_DIR)
set libs $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(TRIAL_BUILD)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $::env(TRIAL_BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_liberty $::env(TRIAL_BUILD)/lane/views/lane_ss_100C_1v60.lib
read_db $work/6_final.odb
read_sdc $work/6_final.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# One clkbuf_16 a row or two below each pin, as the inner lanes have
# theirs. The outer lanes' clk pins sit 780 um from their tree buffers, and
# u_lane3's wire runs on met1.
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clknet_1_0_0_clk -load_pins u_lane0/clk \
  -location {667.0 62.56} -buffer_name lane0_clock_buffer -net_name lane0_clock
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clknet_1_1_0_clk -load_pins u_lane3/clk \
  -location {2931.6 59.84} -buffer_name lane3_clock_buffer -net_name lane3_clock

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# insert_buffer appends a number to the names it is given
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]} {
    lappend added $inst
    puts "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
}

# Nets of the new and moved cells are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]
      && [dict get $places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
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
puts "rerouted: [dict keys $rerouted]"
global_route -end_incremental
detailed_route -output_drc $work/eco_drc.rpt -verbose 1

# Antennas as eco.tcl repairs them
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  global_connect
  detailed_route -output_drc $work/eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $work/eco_antennas.log
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
foreach inst $added {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    puts "$name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]"
  }
}
report_wire_length -net [dict keys $rerouted] -detailed_route -verbose

write_db $work/trial.odb
write_verilog $work/trial.v
