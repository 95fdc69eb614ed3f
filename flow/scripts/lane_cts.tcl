# Lane clock tree: clock gates, branch balancing, then timing repair

source $::env(FLOW_SCRIPTS)/lane_gate_drive.tcl

# Once the gates are placed in time, we delay the early branches towards the
# latest register, but no further than a little past the free registers'
# mean, by giving a clock buffer a smaller size, one step a round: clkbuf_8
# adds about 25 ps at ss, clkbuf_4 about 100 ps. A buffer is chosen only
# when every register below it is early, and as close to the root as
# possible, so that one cell moves a whole branch.
set ::branch_window [expr {[info exists ::env(LANE_BRANCH_WINDOW)] ? $::env(LANE_BRANCH_WINDOW) : 0.060}]
set ::branch_slew_limit 0.22
set ::branch_steps {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set ::branch_step_delay {sky130_fd_sc_hd__clkbuf_16 0.04 sky130_fd_sc_hd__clkbuf_8 0.10}

# The clock buffers above each register, from the register up. Clock gates
# pass the clock on and are not sized.
proc clock_chains {} {
  set chains {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *dlclkp* [get_property $cell ref_name]]} continue
    set chain {}
    set load $pin
    while 1 {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $load] -filter "direction == output"]
      if {[llength $driver] != 1} break
      set instance [get_cells -of_objects $driver]
      set master [get_property $instance ref_name]
      if {[string match *clkbuf* $master]} {
        lappend chain [get_full_name $instance]
        set load [get_pins -of_objects $instance -filter "direction == input"]
      } elseif {[string match *dlclkp* $master]} {
        set load [get_pins [get_full_name $instance]/CLK]
      } else {
        break
      }
    }
    dict set chains [get_full_name $pin] [list $pin $chain]
  }
  return $chains
}

# {buffer {earliest latest}} over the registers below each buffer
proc branch_spans {chains} {
  set spans {}
  dict for {name entry} $chains {
    lassign $entry pin chain
    set time [get_property $pin arrival_max_rise]
    foreach buffer $chain {
      if {[dict exists $spans $buffer]} {
        lassign [dict get $spans $buffer] early late
        dict set spans $buffer [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
      } else {
        dict set spans $buffer [list $time $time]
      }
    }
  }
  return $spans
}

proc output_slew {buffer} {
  set slew 0
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return $slew
}

estimate_parasitics -placement
set chains [clock_chains]
set depth {}
dict for {name entry} $chains {
  set chain [lindex $entry 1]
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    dict set depth [lindex $chain $index] [list [expr {$count - 1 - $index}] [lrange $chain [expr {$index + 1}] end]]
  }
}
set ordered [lsort -integer -index 1 [lmap {buffer entry} $depth { list $buffer [lindex $entry 0] }]]
set original [dict map {buffer entry} $depth { get_property [get_cells $buffer] ref_name }]
set final {}

for {set round 1} {$round <= 8} {incr round} {
  set spans [branch_spans $chains]
  set times [concat {*}[dict values $spans]]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "Branch balancing round %d: registers from %.3f to %.3f ns" $round $earliest $latest]

  set ceiling [expr {min($latest, $::branch_ceiling)}]
  set bound [expr {$ceiling - $::branch_window}]
  set chosen {}
  foreach entry $ordered {
    set buffer [lindex $entry 0]
    lassign [dict get $spans $buffer] early late
    if {$late >= $bound} continue
    set below_chosen 0
    foreach above [lindex [dict get $depth $buffer] 1] {
      if {[dict exists $chosen $above]} {
        set below_chosen 1
      }
    }
    if {$below_chosen} continue
    if {[dict exists $final $buffer]} continue
    set master [get_property [get_cells $buffer] ref_name]
    set step [lsearch -exact $::branch_steps $master]
    if {$step < 0 || $step == [llength $::branch_steps] - 1} continue
    if {$late + [dict get $::branch_step_delay $master] > $ceiling} continue
    dict set chosen $buffer $master
  }
  dict for {buffer master} $chosen {
    replace_cell [get_cells $buffer] [lindex $::branch_steps [expr {[lsearch -exact $::branch_steps $master] + 1}]]
  }
  estimate_parasitics -placement

  # Undo a step that overshot the latest register or broke the slew limit
  set spans [branch_spans $chains]
  set undone 0
  dict for {buffer master} $chosen {
    if {[lindex [dict get $spans $buffer] 1] > $ceiling + 0.005 || [output_slew $buffer] > $::branch_slew_limit} {
      replace_cell [get_cells $buffer] $master
      dict set final $buffer 1
      incr undone
    }
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  puts "Branch balancing round $round: [expr {[dict size $chosen] - $undone}] clock buffers made smaller, $undone undone"
  if {![dict size $chosen]} break
}

set spans [branch_spans $chains]
set times [concat {*}[dict values $spans]]
set resized [llength [lmap {buffer master} $original { if {[get_property [get_cells $buffer] ref_name] ne $master} { set buffer } else continue }]]
puts [format "Branch balancing: registers from %.3f to %.3f ns, %d clock buffers resized" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $resized]

source $::env(FLOW_SCRIPTS)/post_cts.tcl
