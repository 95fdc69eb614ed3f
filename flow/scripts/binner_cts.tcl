# Top clock tree, sourced before the tree is built (PRE_CTS_TCL) and again
# after it (POST_CTS_TCL)

# The tree builder puts SRAMs and lanes on one macro tree and balances it
# against the registers only on average, which clocked the SRAMs far ahead
# of their capture registers. The SRAM clock pins are therefore taken off the
# clock before the tree is built, so that the macro tree holds only the four
# lane clock pins, balanced through the lanes' insertion delay from their
# views. Afterwards each SRAM clock pin joins the leaf net whose buffer is
# nearest to it, beside the registers that capture its read data.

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

# Lane clock pins far from their drivers
# The lane views assume the clk edge that a buffer beside the pin gives, as
# the tree builder's delay buffers do for the inner lanes. The outer lanes
# hung on 780 um level-1 wires in the final build and saw up to 0.49 ns at
# ss, so every lane clk pin more than 50 um from its driver gets a clkbuf_16
# of its own, just outside the lane on the pin's edge.
# The pin moves above were made in the database behind the estimator's back,
# and the resizer refuses to insert a buffer until the estimate is refreshed
# (EST-0104).
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set gap 8.0
set lane_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "[$inst getName]/clk has no driving cell, left alone"
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$distance <= 50.0} {
    puts [format "%s/clk %.0f um from %s" [$inst getName] $distance [[$driver getInst] getName]]
    continue
  }

  # Outside the lane edge nearest to the pin
  set box [$inst getBBox]
  set edges [list \
    left   [expr {$x - [$box xMin] / double($dbu)}] \
    right  [expr {[$box xMax] / double($dbu) - $x}] \
    bottom [expr {$y - [$box yMin] / double($dbu)}] \
    top    [expr {[$box yMax] / double($dbu) - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $side {
    left   { set location [list [expr {[$box xMin] / double($dbu) - $gap - $buffer_width}] [expr {$y - $buffer_height / 2}]] }
    right  { set location [list [expr {[$box xMax] / double($dbu) + $gap}] [expr {$y - $buffer_height / 2}]] }
    bottom { set location [list [expr {$x - $buffer_width / 2}] [expr {[$box yMin] / double($dbu) - $gap - $buffer_height}]] }
    top    { set location [list [expr {$x - $buffer_width / 2}] [expr {[$box yMax] / double($dbu) + $gap}]] }
  }
  set name [$inst getName]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $name/clk \
    -location $location -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  set new_net [[$inst findITerm clk] getNet]
  $new_net setSigType CLOCK
  lappend lane_buffers [[$new_net getFirstOutput] getInst]
  puts [format "%s/clk %.0f um from %s, clkbuf_16 added on the %s edge" $name $distance [[$driver getInst] getName] $side]
}
if {[llength $lane_buffers]} {
  detailed_placement
  foreach buffer $lane_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    puts [format "%s placed at %.2f %.2f" [$buffer getName] [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]
  }
}
puts "Lane clock pins given a buffer: [llength $lane_buffers]"

source $::env(FLOW_SCRIPTS)/post_cts.tcl
