# Top clock tree: the far leaf under clkbuf_6_16__f_clk_regs gets a driver of its own, on the routed top
#
#   LEAF_FIX_INPUT=.../6_final.odb LEAF_FIX_OUTPUT=.../leaf_fix.odb \
#     openroad -no_splash -no_init -exit -threads 4 leaf_fix.tcl

set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set views $root/build
set input $::env(LEAF_FIX_INPUT)
set output $::env(LEAF_FIX_OUTPUT)
set reports [file rootname $output]
file mkdir $reports

# Design
read_liberty $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach path [glob $views/sram/*.lib] {
  read_liberty $path
}
read_liberty $views/lane/views/lane_ss_100C_1v60.lib
read_db $input
read_sdc $root/sdc/binner/func.sdc
set_propagated_clock [all_clocks]
source $flow_home/platforms/sky130hd/setRC.tcl

# Routing layers of the platform
set_global_routing_layer_adjustment met1-met5 0.2
set_routing_layers -clock met3-met5
set_routing_layers -signal met1-met5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Open the routed top for changes
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Far loads of the branch
# clkbuf_6_16__f_clk_regs sits in the middle band at y = 1,165 um and feeds
# four leaves 480 to 550 um south of it plus clkbuf_leaf_565_clk_regs beside
# the reset synchronizers on the south edge, 1,115 um away. That one run is
# most of the net's 0.38 pF, so every leaf of the branch sees a 0.59 ns slew
# at ss. Loads more than 800 um from the driver move to a clone of the driver
# on the same parent net, placed beside it, so the branch keeps its stage count
# and the long run gets a driver of its own.
set branch_driver [$block findInst clkbuf_6_16__f_clk_regs]
set branch_net [[$branch_driver findITerm X] getNet]
set parent_net [[$branch_driver findITerm A] getNet]
set far_distance [expr {800 * $dbu}]
lassign [$branch_driver getLocation] driver_x driver_y
set far_loads {}
foreach iterm [$branch_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
    lappend far_loads $iterm
  }
}
if {![llength $far_loads]} {
  error "no load of [$branch_net getName] is more than 800 um from its driver"
}

# Clone beside the branch driver
set clone [odb::dbInst_create $block [$branch_driver getMaster] clkbuf_6_16__f_clk_regs_south]
set clone_net [odb::dbNet_create $block clknet_6_16__south_clk_regs]
$clone_net setSigType CLOCK
[$clone findITerm A] connect $parent_net
[$clone findITerm X] connect $clone_net
foreach iterm $far_loads {
  $iterm disconnect
  $iterm connect $clone_net
  puts [format "%s/%s moved from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$branch_net getName] [$clone_net getName]]
}
$clone setLocation $driver_x [expr {$driver_y - [[$branch_driver getMaster] getHeight]}]
$clone setPlacementStatus PLACED
global_connect

# Legalize the clone alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $clone && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [$clone getLocation] x y
puts [format "%s placed at %.2f %.2f" [$clone getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# Route the three nets again
# Their wires are taken off so that both routers lay them out afresh, as the
# flow's ECO does for changed nets. The branch net would otherwise keep its
# old run down to the south edge.
foreach net [list $branch_net $clone_net $parent_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Antennas as in the flow's ECO
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  global_connect
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/antennas.log
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect

# Placement changes against the input
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} continue
  if {![dict exists $places $name] || [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    puts "changed: $name"
    incr moved
  }
}
puts "Cells new or moved: $moved"

write_db $output
