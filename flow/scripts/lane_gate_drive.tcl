# Clock gates brought to the latency of the free register tree
#
# The tree builder treats the lane's sixteen clock gates as macro sinks and
# pads them with shared delay buffers to match the register tree, but it
# estimates the gated subtrees short. In the first routed lane the registers
# behind evaluators 0 to 4 came 100 to 170 ps after the free registers and
# those behind evaluator 5 60 ps before them. We take the mean of the free
# registers as the target. A late gate moves from the shared delay buffer
# to the net in front of it, and every gate that is then early gets a delay
# cell of its own in front of its clock input, the one that brings its
# registers nearest the target. A delay cell drives one pin only, so each
# choice moves its own group and nothing else.
# Delay cells from the shortest delay at a gate's clock input at ss (0.19
# to 0.85 ns in the first trial)
set ::delay_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set ::delay_tolerance 0.030
set ::delay_slew_limit 0.22

proc gate_register_groups {} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *dlclkp* [get_property $cell ref_name]]} continue
    set gate free
    set load $pin
    while 1 {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $load] -filter "direction == output"]
      if {[llength $driver] != 1} break
      set instance [get_cells -of_objects $driver]
      set master [get_property $instance ref_name]
      if {[string match *dlclkp* $master]} {
        set gate [get_full_name $instance]
        break
      }
      if {![string match *clkbuf* $master]} break
      set load [get_pins -of_objects $instance -filter "direction == input"]
    }
    dict lappend groups $gate $pin
  }
  return $groups
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc report_groups {groups label} {
  set times [lmap pin [concat {*}[dict values $groups]] { get_property $pin arrival_max_rise }]
  puts [format "Clock groups %s: registers from %.3f to %.3f ns" \
    $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  dict for {group pins} $groups {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    puts [format "  %-55s %4d registers, mean %.3f ns, %.3f to %.3f" $group [llength $pins] [mean_arrival $pins] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# A delay cell that drives only the pin, placed beside its cell
proc add_delay {pin index} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set instance [$iterm getInst]
  set net [$iterm getNet]
  set name clock_delay_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::delay_cells 0]] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  lassign [$instance getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  return [get_cells $name]
}

proc cell_delay {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

estimate_parasitics -placement
set groups [gate_register_groups]
report_groups $groups "as built"

# The delay cell that brings the group's mean nearest the target
proc tune_delay {cell pins target} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set best [get_property $cell ref_name]
  set best_miss [expr {abs([mean_arrival $pins] - $target)}]
  foreach master $::delay_cells {
    replace_cell $cell $master
    estimate_parasitics -placement
    set slew 0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $load slew_max_rise])}]
    }
    if {$slew > $::delay_slew_limit} continue
    set error [expr {[mean_arrival $pins] - $target}]
    if {abs($error) < $best_miss} {
      set best $master
      set best_miss [expr {abs($error)}]
    }
    if {$error > 0} break
  }
  replace_cell $cell $best
  estimate_parasitics -placement
  return [expr {[mean_arrival $pins] - $target}]
}

estimate_parasitics -placement
set groups [gate_register_groups]
report_groups $groups "as built"
set target [mean_arrival [dict get $groups free]]

# Late gates to the net in front of their shared delay buffer, one at a
# time, since each move makes the others on that buffer earlier
dict for {group pins} $groups {
  if {$group eq "free" || [mean_arrival $pins] < $target + $::delay_tolerance} continue
  set iterm [sta::sta_to_db_pin [get_pins -of_objects [get_cells $group] -filter "lib_pin_name == CLK"]]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match *clkbuf* [[$driver getMaster] getName]]} continue
  set net [[$driver findITerm A] getNet]
  puts "Clock group $group: clock input from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
}

# Shared clock buffers left with no load
foreach instance [[ord::get_db_block] getInsts] {
  if {![string match *clkbuf* [[$instance getMaster] getName]]} continue
  if {[string match clkload* [$instance getName]]} continue
  set net [[$instance findITerm X] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  puts "Clock buffer [$instance getName] has no load and is removed"
  odb::dbInst_destroy $instance
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# Early gates behind delay cells of their own, at most two in a row. A
# cell that brings the group no nearer the target is taken out again.
set index 0
dict for {group pins} $groups {
  if {$group eq "free"} continue
  set entry [get_pins -of_objects [get_cells $group] -filter "lib_pin_name == CLK"]
  for {set step 0} {$step < 2} {incr step} {
    set before [expr {[mean_arrival $pins] - $target}]
    if {$before > -$::delay_tolerance} break
    set cell [add_delay $entry $index]
    incr index
    set error [tune_delay $cell $pins $target]
    if {abs($error) >= abs($before)} {
      set iterm [sta::sta_to_db_pin $entry]
      set buffer [sta::sta_to_db_inst $cell]
      set net [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $iterm connect $net
      estimate_parasitics -placement
      break
    }
    puts [format "Clock group %s: delay cell %s, mean %+.3f ns from the target" $group [get_property $cell ref_name] $error]
    set entry [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set ::branch_ceiling [expr {$target + 2 * $::delay_tolerance}]
report_groups $groups "with delay cells"
