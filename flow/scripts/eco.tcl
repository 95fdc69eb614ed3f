# Hold and slew ECO on the routed top, driven by flat timing
#
# Reads the routed top (5_route.odb, a copy of the base variant's final
# database), the hold misses that flat timing
# found at the top's own endpoints (ECO_ENDPOINTS: lines of pin and slack),
# and repairs them with a delay cell in front of each pin, where the slow
# corner leaves the setup slack for it. Pins over the slew and capacitance
# limits and setup misses at the slow corner are repaired as well. Only new
# and resized cells move, and only their nets are routed again.
# Parasitics of the routed top before the ECO
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# The platform's excluded cells stay excluded: without this line repair chose
# probec_p_8, whose supply pins the grid does not reach
set_dont_use $::env(DONT_USE_CELLS)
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
puts "ECO: [dict size $misses] top-level endpoints miss hold in flat timing or come within 0.08 ns of it at the top alone"

# ECO_ENDPOINTS also holds the top's own hold and removal endpoints in each
# mode (scripts/worst_paths.tcl with the sign-off SDCs and the lanes' views,
# below 0.08 ns): flat timing counts the lanes' registers into the mean clock
# arrival that the port budgets start from, so a port path can meet flat and
# miss at the top alone (rst_n into its synchronizer missed removal by
# 0.016 ns in shift in signoff_binner_2 and met by 0.137 ns flat), and the
# flow's extraction read those paths up to 0.06 ns better than sign-off's.
# Endpoints within 0.02 ns under the flow's constraints are taken as well.
set own 0
foreach path [find_timing_paths -path_delay min -slack_max 0.02 -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[string match u_lane*/* $name]} continue
  if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
    dict set misses $name $slack
  }
  incr own
}
puts "ECO: $own top-level endpoints within 0.02 ns of hold at the top alone, [dict size $misses] in all"

remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Tree buffers stretched to one far load
# In binner_route_5 clkbuf_6_16__f_clk_regs fed four leaves under bank1 and
# the reset synchronizers' leaf on the south edge, 1,115 um away. That run
# made the net 0.38 pF, every leaf of the branch slewed 0.6 ns at ss and the
# synchronizers' second stage came 0.44 ns after the mean arrival. Loads more
# than 1,000 um from a tree buffer move to a clone of it beside it. Done here
# rather than at the tree stage, because a clone there changed the placement
# that the routed stages inherit and this ECO then found a pin without access.
# The clone still drives the long wire, whose far leaf took 0.94 ns at ss in
# binner_route_7 against about 0.35 ns for a leaf beside its driver, so the
# clone hangs one tree level up, on the net that feeds the driver's parent.
#
# Nets on the way from the root to a block's clock pin are left alone, because
# the tree stage balances those branches: in binner_route_8 the rule cloned
# two buffers of the lanes' branch and moved u_lane0 and u_lane3's clock pins
# 0.3 ns ahead of the other two.
set block_branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    while {$net ne "NULL" && ![dict exists $block_branches [$net getName]]} {
      dict set block_branches [$net getName] 1
      set output [$net getFirstOutput]
      if {$output eq "NULL"} break
      set input [[$output getInst] findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
}
puts "ECO: [dict size $block_branches] clock nets lead to block clock pins"

set far_distance [expr {1000 * [$block getDbUnitsPerMicron]}]
set stretched {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $block_branches [$net getName]]} continue
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  set driver [$output getInst]
  if {![string match *clkbuf* [[$driver getMaster] getName]]} continue
  set box [$output getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far_loads {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
      lappend far_loads $iterm
    }
  }
  if {[llength $far_loads] && [llength $far_loads] < $loads} {
    lappend stretched [list $driver $net $far_loads $loads]
  }
}
set clock_nets {}
foreach entry $stretched {
  lassign $entry driver net far_loads loads
  set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
  set clone_net [odb::dbNet_create $block [$net getName]_far]
  $clone_net setSigType CLOCK
  set parent [[$driver findITerm A] getNet]
  set upper [$parent getFirstOutput]
  if {$upper ne "NULL" && [string match *clkbuf* [[[$upper getInst] getMaster] getName]]} {
    set parent [[[$upper getInst] findITerm A] getNet]
  }
  [$clone findITerm A] connect $parent
  [$clone findITerm X] connect $clone_net
  foreach iterm $far_loads {
    $iterm disconnect
    $iterm connect $clone_net
  }
  lassign [$driver getLocation] x y
  $clone setLocation $x [expr {$y - [[$driver getMaster] getHeight]}]
  $clone setPlacementStatus PLACED
  lappend clock_nets $net $parent
  puts [format "ECO: %s cloned for %d of its %d loads, over 1000 um away, on %s" [$driver getName] [llength $far_loads] $loads [$parent getName]]
}
if {[llength $stretched]} {
  global_connect
}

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
    puts [format "ECO: %s, hold slack %.3f ns, has only %.3f ns of setup slack and is left alone" $name $slack $setup]
    continue
  }
  set cell [lindex $hold_cells [expr {$slack < -0.15 ? 1 : 0}]]
  set net [get_nets -of_objects $pin]

  # A delay cell's input is a small gate, so at the far end of a long net it
  # broke the met3 side-area antenna ratio even with eleven diodes
  # (scan_in_buffered_17 in binner_route_8: 17,065 against 9,399). Where the
  # driver is over 500 um away, the cell goes beside the driver instead, with
  # a buf_8 behind it for the long wire: the delay cell alone drove 229 fF
  # there with a 3.4 ns slew, which the repair below missed, since the new
  # net has no parasitics until it is routed.
  set location {}
  set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] driver_x driver_y
    lassign [$sink getLocation] sink_x sink_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]]
    if {$distance > 500} {
      set location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
    }
  }
  if {[llength $location]} {
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_net_$index \
      -location $location
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net eco_hold_net_$index -load_pins $pin \
      -buffer_name eco_hold_drive_$index -net_name eco_hold_drive_net_$index -location $location
    puts [format "ECO: %s, hold slack %.3f ns, %s and a buf_8 beside its driver, %.0f um away" $name $slack $cell $distance]
  } else {
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    puts [format "ECO: %s, hold slack %.3f ns, %s in front of it" $name $slack $cell]
  }
  incr index
}

# Slew and capacitance on the routed wires
repair_design -slew_margin 10 -cap_margin 10

# Setup at the slow corner, by sizing only: on binner_route_2 the buffering
# moves split a net that carried 22 antenna diodes and left it at 359 fF and
# a 6.6 ns slew. The flow's extraction read 0.21 ns more setup slack there
# than sign-off's did, so repair keeps 0.3 ns in hand.
if {[sta::worst_slack -max] < 0.3} {
  repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
}

# Slew and capacitance once more, after the sizing
repair_design -slew_margin 10 -cap_margin 10

# Only new and resized cells move: the rest are locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new and moved cells lose their wires and are routed again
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
foreach net $clock_nets {
  dict set rerouted [$net getName] $net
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

# Antennas on the routed wires, as the flow repairs them after detailed
# routing: without this the first ECO of binner_route_3 left four nets over
# the met1 ratio (up to 2,386 against 400). Repair on the global routes
# instead took 212 diodes across the whole top and left 5,000 router
# violations and a connectivity error (DRT-0206).
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  incr rounds
}

# repair_antennas leaves a net that already has diodes, and in binner_route_7
# one such net kept a met1 ratio of 993 against 400 at a buffer's input after
# three rounds. Each pin still over a limit gets a diode of its own beside
# its cell. The new connection also makes the global router route the net
# again: destroying its wires alone gave the detailed router the same guides
# and the same met1 shape.
set rounds 0
while {$rounds < 2} {
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  set violating {}
  set channel [open $::env(REPORTS_DIR)/eco_antennas.log]
  set net_name ""
  set pin_name ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin: +(\S+)} $line -> pin_name]} continue
    if {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set violating $pin_name $net_name
    }
  }
  close $channel
  if {![dict size $violating]} break
  global_route -start_incremental
  set added {}
  dict for {pin_name net_name} $violating {
    set cell [$block findInst [file dirname $pin_name]]
    set net [$block findNet $net_name]
    if {$cell eq "NULL" || $net eq "NULL"} {
      puts "ECO: antenna pin $pin_name not found, left alone"
      continue
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] eco_antenna_[llength $added]_$rounds]
    [$diode findITerm DIODE] connect $net
    # Beside the pin: a block's pin lies on its edge, far from its origin
    set iterm [$cell findITerm [file tail $pin_name]]
    if {[[$cell getMaster] isBlock] && $iterm ne "NULL"} {
      set box [$iterm getBBox]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      $diode setLocation {*}[$cell getLocation]
    }
    $diode setPlacementStatus PLACED
    lappend added $diode
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO: $pin_name on $net_name gets a diode for antennas"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
puts "ECO: $index delay cells"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
