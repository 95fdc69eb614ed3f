# Top clock tree, sourced before the tree is built (PRE_CTS_TCL) and again
# after it (POST_CTS_TCL)

# The tree builder puts SRAMs and lanes on one macro tree and balances it
# against the registers only on average, which clocked the SRAMs far ahead
# of their capture registers. The SRAM clock pins are therefore taken off the
# clock before the tree is built, so that the macro tree holds only the four
# lane clock pins and the test clock mux. Afterwards each SRAM clock pin joins
# the leaf net whose buffer is nearest to it, beside the registers that
# capture its read data, and the lanes move to a branch of their own.

if {![info exists ::sram_clock_pins]} {
  source $::env(FLOW_SCRIPTS)/tie_padding.tcl

  # SRAM clock pins off the clock
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "SRAM clock pins taken off the clock: [llength $::sram_clock_pins]"
  return
}

set block [ord::get_db_block]

# A register that the tree builder left on a branch net, beside the clock
# buffers of the level below, sees that whole net's wire: in binner_route_2
# u_march_store0/address[5] hung on a 600 um branch and its clock pin slewed
# 209 ps at tt against 150 ps. Each such pin moves to the leaf net of the
# nearest buffer on its branch.
proc branch_sink_move {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *clkbuf* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {[llength $buffers] < 2} continue
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach buffer $buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      set leaf [[$best findITerm X] getNet]
      $iterm disconnect
      $iterm connect $leaf
      puts [format "%s moved from branch %s to %s" [[$iterm getInst] getName] [$net getName] [$leaf getName]]
      incr moved
    }
  }
  puts "Register clock pins moved off branch nets: $moved"
}
branch_sink_move $block

# Leaf nets: clock nets whose driver is a clock buffer and that reach registers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
      break
    }
  }
}
puts "Leaf nets for the SRAM clock pins: [llength $leaves]"

# SRAM clock pins back on the nearest leaf net
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name old_net
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.0f um from its buffer" $inst_name $pin_name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
unset ::sram_clock_pins

# Arrivals for the branches below
# The slow corner's late arrival on the placement estimate. test_mode is held
# at 0 meanwhile, so that the APB registers count on pclk only.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set ::clock_period [get_property [get_clocks clk] period]

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc rise_arrival {pins} {
  mean_arrival $pins arrival_max_rise
}

proc fast_arrival {pins} {
  mean_arrival $pins arrival_min_rise
}

proc latch_arrival {pins} {
  expr {[mean_arrival $pins arrival_max_fall] - $::clock_period / 2}
}

set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}

# Buffer placed by hand, driven from a given net
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

# Clock stages in front of a pin until its arrival comes closest to a target,
# or with at_least set, until it reaches the target. Each stage is a clock
# buffer beside the pin, and the last one's size sets the fine step.
proc delay_to_target {pin_name measure target prefix {at_least 0}} {
  set block [ord::get_db_block]
  set sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
  set parts [split $pin_name /]
  set iterm [[$block findInst [join [lrange $parts 0 end-1] /]] findITerm [lindex $parts end]]
  set error [expr {$target - [{*}$measure]}]
  set stages 0
  while {$error > 0} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set name ${prefix}_[incr stages]
    insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_pins $pin_name] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_clock
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    [$iterm getNet] setSigType CLOCK
    set best_master ""
    foreach master $sizes {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set trial [expr {$target - [{*}$measure]}]
      if {$best_master eq ""} {
        set better 1
      } elseif {$at_least} {
        # Nearest at or after the target, or else the most delay
        set better [expr {$trial <= 0 ? $best_error > 0 || $trial > $best_error : $best_error > 0 && $trial < $best_error}]
      } else {
        set better [expr {abs($trial) < abs($best_error)}]
      }
      if {$better} {
        set best_master $master
        set best_error $trial
      }
    }
    if {!$at_least && abs($best_error) >= abs($error)} {
      # No size brings the pin closer: the stage goes again
      set input_net [[$buffer findITerm A] getNet]
      set output_net [$iterm getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      $iterm connect $input_net
      estimate_parasitics -placement
      incr stages -1
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    estimate_parasitics -placement
    set error $best_error
    puts [format "%s: %s added, %.3f ns from the target" $pin_name $best_master $error]
  }
  return $stages
}

# Lane clock branch
# The tree builder balanced the lanes through their views' insertion delay,
# but placed its branch buffers anew at each build: in binner_route_8 the
# outer lanes hung 1,500 um from theirs and the four lane clock pins spread
# over 366 ps at ss. The lanes therefore leave its tree for an H of our own
# in the south strip: a trunk buffer between the inner lanes' pins, one
# buffer midway between each pair of pins and a clkbuf_16 just below each
# pin, so that every pin sees the same buffers and wire lengths. Stages in
# front of the trunk then put the lanes' mean register arrival, their pin's
# arrival plus the view's insertion delay derated as the top's wires are, on
# the mean of the top's registers.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set box [[$inst findITerm clk] getBBox]
    lappend lanes [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $inst]
  }
}
set lanes [lmap entry [lsort -real -index 0 $lanes] { lindex $entry 1 }]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}

# The tree builder's branch to the lanes, and the other sinks that it feeds
set branch {}
foreach lane $lanes {
  set net [[$lane findITerm clk] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} break
    dict set branch [$driver getName] $driver
    set net [[$driver findITerm A] getNet]
  }
}
set other_sinks {}
foreach buffer [dict values $branch] {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $branch [$inst getName]] || [[$inst getMaster] getName] eq "lane"} continue
    if {[string match clkload* [$inst getName]]} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    dict set other_sinks $name [get_property [get_pins $name] arrival_min_rise]
  }
}

set fast_mean [fast_arrival $registers]
foreach lane $lanes {
  [$lane findITerm clk] disconnect
}

# Branch buffers left without a sink go, with their dummy loads
set removed 1
while {$removed} {
  set removed 0
  dict for {name buffer} $branch {
    set net [[$buffer findITerm X] getNet]
    set sinks 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks} continue
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict unset branch $name
    set removed 1
  }
}
puts "Tree builder's lane branch: [dict size $branch] buffers kept for [dict size $other_sinks] other sinks"

# The H
# It hangs on the tree builder's buffer at the clock pin where one is left, so
# that the clock port, which the constraints drive from a buf_2, carries no
# more load than the tree builder gave it. In binner_route_9 the trunk beside
# that buffer and a diode on its wire slowed the port's edge and moved every
# register 0.22 ns later at ss.
set root_net [[$block findBTerm clk] getNet]
foreach buffer [dict values $branch] {
  if {[[[$buffer findITerm A] getNet] getName] eq [$root_net getName]} {
    set root_net [[$buffer findITerm X] getNet]
    puts "Lane trunk on [$root_net getName], behind [$buffer getName]"
  }
}
set pins {}
foreach lane $lanes {
  set box [[$lane findITerm clk] getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$lane getBBox] yMin] / double($dbu)}]]
}
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set y [expr {[lindex $pins 0 1] - 8.0 - $buffer_height}]
foreach pin $pins {
  if {abs([lindex $pin 1] - [lindex $pins 0 1]) > 1.0} {
    error "lane clock pins are not on one row"
  }
}
set pin_x [lmap pin $pins { lindex $pin 0 }]
set trunk_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set trunk_net [add_buffer lane_clock_trunk sky130_fd_sc_hd__clkbuf_16 [expr {$trunk_x - $buffer_width / 2}] $y $root_net]
foreach side {west east} first {0 2} {
  set middle_x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
  set middle_net [add_buffer lane_clock_$side sky130_fd_sc_hd__clkbuf_16 [expr {$middle_x - $buffer_width / 2}] $y $trunk_net]
  foreach index [list $first [expr {$first + 1}]] {
    set lane [lindex $lanes $index]
    set lane_net [add_buffer [$lane getName]_clock_buffer sky130_fd_sc_hd__clkbuf_16 \
      [expr {[lindex $pin_x $index] - $buffer_width / 2}] $y $middle_net]
    [$lane findITerm clk] connect $lane_net
  }
}

# Register means with the H in place
estimate_parasitics -placement
set register_mean [rise_arrival $registers]
puts [format "Mean clk arrival over %d registers: %.3f ns at ss, %.3f ns at ff (%.3f ns before the lanes left)" \
  [llength $registers] $register_mean [fast_arrival $registers] $fast_mean]

# Lane insertion delay from the slow view
set view [file normalize $::env(FLOW_SCRIPTS)/../../build/lane/views/lane_ss_100C_1v60.lib]
set channel [open $view]
set text [read $channel]
close $channel
set insertion 0.0
foreach side {min max} {
  if {![regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side] $text -> value]} {
    error "no ${side}_clock_tree_path in $view"
  }
  set insertion [expr {$insertion + $value / 2}]
}
set lane_pins [lmap lane $lanes { get_pins [$lane getName]/clk }]
set lane_target [expr {$register_mean - 1.05 * $insertion}]
delay_to_target lane_clock_trunk/A [list rise_arrival $lane_pins] $lane_target lane_clock_delay
foreach lane $lanes {
  puts [format "%s/clk at %.3f ns, target %.3f ns (insertion %.3f ns)" [$lane getName] \
    [get_property [get_pins [$lane getName]/clk] arrival_max_rise] $lane_target $insertion]
}

# The tree builder's other sinks, no earlier against the registers than before
# The test clock mux is the only one. In shift it clocks the APB registers,
# whose outputs prdata have little hold margin at ff against the registers'
# mean arrival, so its lead on that mean is kept at the fast corner. Timed at
# ss alone, its new stages came 40 ps earlier at ff than the branch they
# replaced.
set fast_shift [expr {[fast_arrival $registers] - $fast_mean}]
dict for {name arrival} $other_sinks {
  delay_to_target $name [list fast_arrival [get_pins $name]] [expr {$arrival + $fast_shift}] [string map {/ _} $name]_delay 1
  puts [format "%s at %.3f ns at ff, %.3f ns before the lanes left, registers %.3f ns later" $name \
    [get_property [get_pins $name] arrival_min_rise] $arrival $fast_shift]
}

# Lockup latches
# A latch opens on the falling edge, which the clkbuf_16 tree passes about
# 0.6 ns sooner than the rising edge at ss, so in binner_route_8 the lockup
# latch on clk came 0.64 ns before the registers on its leaf and set the top's
# skew. Stages in front of each such latch put its falling edge on the mean
# register arrival.
set latches {}
foreach pin [all_registers -fall_clock clk -level_sensitive -clock_pins] {
  if {[get_full_name [get_property $pin clocks]] eq "clk"} {
    lappend latches $pin
  }
}
puts "Latches opened by clk: [llength $latches]"
foreach pin $latches {
  set name [get_full_name $pin]
  delay_to_target $name [list latch_arrival [get_pins $name]] $register_mean [string map {/ _} [get_full_name [get_cells -of_objects $pin]]]_delay
  puts [format "%s opens at %.3f ns, mean register arrival %.3f ns" $name [latch_arrival [get_pins $name]] $register_mean]
}

unset_case_analysis [get_ports test_mode]
detailed_placement
foreach inst [$block getInsts] {
  if {[string match lane_clock_* [$inst getName]] || [string match u_lane*_clock_buffer [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "%s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
