# Lane clock tree, trial of run lane_clock_trial_3: clock gates, leaf sizes, then timing repair (a drop-in for flow/scripts/lane_cts.tcl; not used by the flow)

source $::env(FLOW_SCRIPTS)/lane_gate_drive.tcl

# Once the gates are placed in time, we size the leaf buffers, those that
# drive registers, to bring every register into the narrowest window. The
# nets that feed the leaves are long and slow, so a leaf's input capacitance
# counts for more than its drive: making all the leaves of a feed smaller
# moves its registers earlier, by 30 to 85 ps at ss from clkbuf_16 to
# clkbuf_8. All leaves of a feed therefore take one size, chosen from
# measured arrivals rather than from a model.
set ::leaf_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set ::leaf_slew_limit 0.22

# Leaf buffers and their registers, grouped by the net that feeds them
set leaves {}
set fixed {}
foreach pin [all_registers -clock_pins] {
  if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  set leaf [get_cells -quiet -of_objects $driver]
  if {[llength $driver] != 1 || ![string match *clkbuf* [get_property $leaf ref_name]]} {
    lappend fixed $pin
    continue
  }
  dict lappend leaves [get_full_name $leaf] $pin
}
set feeds {}
dict for {leaf pins} $leaves {
  set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
  dict lappend feeds [get_full_name [get_nets -of_objects $input]] $leaf
}

# Every leaf at each size in turn. A leaf's size changes only its own net
# and its feed, so one estimate measures every feed at that size. A size
# that breaks the slew limit at a register is not offered.
set measured {}
foreach size $::leaf_sizes {
  dict for {leaf pins} $leaves {
    replace_cell [get_cells $leaf] $size
  }
  estimate_parasitics -placement
  dict for {feed group} $feeds {
    set times {}
    set slew 0
    foreach leaf $group {
      foreach pin [dict get $leaves $leaf] {
        lappend times [get_property $pin arrival_max_rise]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      }
    }
    if {$slew <= $::leaf_slew_limit || $size eq [lindex $::leaf_sizes 0]} {
      dict set measured $feed $size [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}
set fixed_times [lmap pin $fixed { get_property $pin arrival_max_rise }]
set fixed_early inf
set fixed_late -inf
if {[llength $fixed_times]} {
  set fixed_early [tcl::mathfunc::min {*}$fixed_times]
  set fixed_late [tcl::mathfunc::max {*}$fixed_times]
}

# Window: for each candidate earliest arrival, every feed takes the size
# whose registers end first without starting before it
set starts [lsort -real -unique [concat $fixed_times {*}[lmap {feed sizes} $measured { lmap {size span} $sizes { lindex $span 0 } }]]]
set best_span inf
set best_choice {}
foreach start $starts {
  if {$start > $fixed_early} continue
  set late $fixed_late
  set choice {}
  dict for {feed sizes} $measured {
    set pick ""
    dict for {size span} $sizes {
      lassign $span early end
      if {$early < $start - 1e-6} continue
      if {$pick eq "" || $end < $pick_end} {
        set pick $size
        set pick_end $end
      }
    }
    if {$pick eq ""} {
      set late inf
      break
    }
    dict set choice $feed $pick
    set late [expr {max($late, $pick_end)}]
  }
  if {$late - $start < $best_span} {
    set best_span [expr {$late - $start}]
    set best_choice $choice
  }
}

dict for {feed size} $best_choice {
  foreach leaf [dict get $feeds $feed] {
    replace_cell [get_cells $leaf] $size
  }
}
estimate_parasitics -placement
set counts {}
dict for {feed size} $best_choice {
  dict incr counts $size [llength [dict get $feeds $feed]]
}
puts [format "Leaf sizing: %d feeds, %d leaves (%s), registers within %.3f ns" \
  [dict size $feeds] [dict size $leaves] $counts $best_span]
report_groups [gate_register_groups] "with leaf sizes"

source $::env(FLOW_SCRIPTS)/post_cts.tcl
