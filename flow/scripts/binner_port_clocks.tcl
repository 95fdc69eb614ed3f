# Port registers within reach of their mean, after global routing
#
# The tree reaches the north strip's registers through branches that turn
# south of the bank row, and in the first routed top the intake and merge
# registers under the west half of the north edge came 0.5 ns after the mean
# of the port registers. The placement estimate saw only 0.25 ns, so this
# runs on the global routes. A leaf buffer whose port registers are late by
# more than the limit is moved one level up the tree, to the net in front of
# the buffer that drives it, which takes out that buffer's delay, and the
# moved nets are routed again.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc port_register_clocks {} {
  set pins {}
  foreach port [get_ports {hub_* bin_* pool_*}] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
      if {[llength $clock] == 1} {
        dict set pins [get_full_name $clock] $clock
      }
    }
  }
  return [dict values $pins]
}

set port_clocks [port_register_clocks]
set late_limit 0.30
for {set round 1} {$round <= 2} {incr round} {
  set times [lmap pin $port_clocks { get_property $pin arrival_max_rise }]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / [llength $times]}]
  set leaves {}
  foreach pin $port_clocks time $times {
    if {$time - $mean < $late_limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
  }
  puts [format "Port registers round %d: %d, mean %.3f ns, %.3f to %.3f, %d late leaf buffers" $round \
    [llength $port_clocks] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $leaves]]
  if {![dict size $leaves]} break
  global_route -start_incremental
  foreach name [dict keys $leaves] {
    set leaf [sta::sta_to_db_inst [get_cells $name]]
    set input [$leaf findITerm A]
    set parent [[[$input getNet] getFirstOutput] getInst]
    if {![string match *clkbuf* [[$parent getMaster] getName]]} continue
    set net [[$parent findITerm A] getNet]
    puts "Leaf buffer $name: input from [[$input getNet] getName] to [$net getName]"
    $input disconnect
    $input connect $net
    if {[llength [[[$parent findITerm X] getNet] getITerms]] == 1} {
      puts "Clock buffer [$parent getName] has no load and is removed"
      set output [[$parent findITerm X] getNet]
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $output
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}
