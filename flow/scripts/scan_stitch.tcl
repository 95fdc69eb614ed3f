# Scan chains stitched by placement, after global placement

# Clock source of a register: the port, or the clock mux that the tree passes
# through. Buffers and clock gates are followed to their input.
proc scan_clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[$master findMTerm S] ne "NULL"} {
      return [$driver getName]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} [$master getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# Register that drives a net, through buffers
proc scan_driving_register {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "NULL" }
    set master [$driver getMaster]
    if {![regexp {__(buf|dlygate|dlymetal)} [$master getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# A synchronizer's first stage takes its D from outside the synchronizer
proc scan_first_stage {inst} {
  set module [$inst getModule]
  if {$module eq "NULL" || ![regexp {^(reset_)?synchronizer\M} [$module getName]]} { return 0 }
  set driver [scan_driving_register [[$inst findITerm D] getNet]]
  if {$driver ne "NULL" && [$driver getModule] eq $module && [[$driver getMaster] findMTerm SCD] ne "NULL"} {
    return 0
  }
  return 1
}

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers in nearest-neighbour order from a start point
proc scan_nearest_order {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    lassign $item - x y
  }
  return $order
}

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set dbu [$block getDbUnitsPerMicron]

# Scan registers by clock tree
set trees {}
set source_of {}
set forbidden_ends {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set source [scan_clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 920 "Scan register [$inst getName] has no traceable clock."
  }
  dict lappend trees $source [list $inst {*}[scan_center $inst]]
  dict set source_of $inst $source
  if {[scan_first_stage $inst]} {
    dict set forbidden_ends $inst 1
    dict set first_stages $inst 1
  }
}
if {![dict size $trees]} {
  utl::error FLW 921 "No scan registers found."
}

# The core tree holds most registers. Any other tree (the APB registers behind
# the test clock mux) is kept together and placed inside one chain between two
# lockup latches, so that no chain starts or ends on it.
set core_tree ""
dict for {source items} $trees {
  if {$core_tree eq "" || [llength $items] > [llength [dict get $trees $core_tree]]} {
    set core_tree $source
  }
}
set side_trees [lsearch -all -inline -exact -not [dict keys $trees] $core_tree]
foreach source $side_trees {
  foreach item [dict get $trees $source] { dict set forbidden_ends [lindex $item 0] 1 }
}
set total 0
dict for {source items} $trees { incr total [llength $items] }

# Free scan ports: scan_out bits that the RTL ties low, with their scan_in bits
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  while {$driver ne "NULL" && [regexp {__buf} [[[$driver getInst] getMaster] getName]]} {
    set input_net [[[$driver getInst] findITerm A] getNet]
    set driver "NULL"
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  if {$driver ne "NULL" && [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
    lappend ports $bit
  }
}
set ports [lsort -integer $ports]
if {[llength $ports] != $chain_count} {
  utl::error FLW 922 "SCAN_CHAINS is $chain_count, but [llength $ports] scan_out bits are free: $ports."
}

# Chain lengths within one of each other
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# Columns of equal count across the core, west to east. A side tree goes into
# the column over its centre, which takes that many fewer core registers.
set core [lsort -integer -index 1 [dict get $trees $core_tree]]
set quotas $lengths
set side_column {}
foreach source $side_trees {
  set items [dict get $trees $source]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set before 0
  foreach item $core {
    if {[lindex $item 1] >= $x} break
    incr before
  }
  set column [expr {min($chain_count - 1, $before * $chain_count / max(1, [llength $core]))}]
  set quota [expr {[lindex $quotas $column] - [llength $items]}]
  if {$quota < 2} {
    utl::error FLW 923 "Clock tree $source has [llength $items] scan registers, too many for one chain."
  }
  lset quotas $column $quota
  dict lappend side_column $column $source
}

# Each chain starts at the register nearest its scan_in pin
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {$start + [lindex $quotas $chain]}]
  lassign [scan_center [$block findBTerm "scan_in\[[lindex $ports $chain]\]"]] pin_x pin_y
  set order [scan_nearest_order [lrange $core $start [expr {$end - 1}]] $pin_x $pin_y]
  set start $end

  # Side trees spliced after the core register nearest their centre
  if {[dict exists $side_column $chain]} {
    foreach source [dict get $side_column $chain] {
      set items [dict get $trees $source]
      set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
      set best 0
      set best_distance inf
      for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set item [lindex $order $index]
        if {[dict exists $forbidden_ends [lindex $item 0]]} continue
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $order $best] - near_x near_y
      set run [scan_nearest_order $items $near_x $near_y]
      set order [linsert $order [expr {$best + 1}] {*}$run]
    }
  }

  # Neither end on a synchronizer's first stage: swap in the nearest allowed
  # register from inside the chain
  foreach {end_index step} {0 1 end -1} {
    set index [expr {$end_index eq "end" ? [llength $order] - 1 : 0}]
    if {![dict exists $forbidden_ends [lindex $order $index 0]]} continue
    set other [expr {$index + $step}]
    while {$other >= 0 && $other < [llength $order] && [dict exists $forbidden_ends [lindex $order $other 0]]} {
      incr other $step
    }
    if {$other < 0 || $other >= [llength $order]} {
      utl::error FLW 924 "Chain $chain has no register allowed at its ends."
    }
    set item [lindex $order $index]
    lset order $index [lindex $order $other]
    lset order $other $item
  }
  # Nor in front of a lockup latch, whose data pin has no scan mux to
  # deselect it in operation: swap in the nearest register of the same tree
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set inst [lindex $order $index 0]
    set source [dict get $source_of $inst]
    if {$source eq [dict get $source_of [lindex $order [expr {$index + 1}] 0]]} continue
    if {![dict exists $first_stages $inst]} continue
    set other [expr {$index - 1}]
    while {$other >= 0 && ([dict exists $first_stages [lindex $order $other 0]]
                           || [dict get $source_of [lindex $order $other 0]] ne $source)} {
      incr other -1
    }
    if {$other < 0 || [dict get $source_of [lindex $order $other 0]] ne $source} {
      utl::error FLW 925 "Chain $chain has no register to put in front of its lockup latch."
    }
    set item [lindex $order $index]
    lset order $index [lindex $order $other]
    lset order $other $item
  }
  lappend chains $order
}

# Scan enable, after the port buffer if there is one
set scan_en_net [[$block findBTerm scan_en] getNet]
set loads [$scan_en_net getITerms]
if {[llength $loads] == 1 && [regexp {__buf} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_en_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# Connections
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set report {}
set wire_total 0
foreach order $chains bit $ports {
  # scan_in: a port buffer like every other input's, which buffer_ports
  # skipped while the RTL left the pin unread
  set in_pin [$block findBTerm "scan_in\[$bit\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$bit"]
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$bit"]
  [$buffer findITerm A] connect [$in_pin getNet]
  [$buffer findITerm X] connect $previous_net
  $buffer setLocation {*}[scan_center $in_pin]
  $buffer setPlacementStatus PLACED

  set previous_inst "NULL"
  set previous_source ""
  set lockups 0
  set wire 0
  lassign [scan_center [$block findBTerm "scan_in\[$bit\]"]] last_x last_y
  foreach item $order {
    lassign $item inst x y
    set source [dict get $source_of $inst]

    # Lockup latch where the chain changes clock tree, open while the
    # launching register's clock is low, so that the next register cannot
    # take the new bit on the same edge even when its clock comes later
    if {$previous_inst ne "NULL" && $source ne $previous_source} {
      set name "scan_lockup_${bit}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [scan_center $previous_inst] from_x from_y
      $latch setLocation [expr {($from_x + $x) / 2}] [expr {($from_y + $y) / 2}]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous_net [$q getNet]
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set previous_inst $inst
    set previous_source $source
  }

  # scan_out: the RTL's tie gives way to a port buffer from the last register
  set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set tie_net $out_net
  set driver "NULL"
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  while {[regexp {__buf} [[[$driver getInst] getMaster] getName]]} {
    set tie_net [[[$driver getInst] findITerm A] getNet]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  set tie [$driver getInst]
  $driver disconnect
  lassign [scan_center $tie] tie_x tie_y
  if {$tie_net eq $out_net} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation $tie_x $tie_y
    $buffer setPlacementStatus PLACED
  } else {
    foreach iterm [$tie_net getITerms] {
      $iterm disconnect
      $iterm connect $previous_net
    }
    odb::dbNet_destroy $tie_net
  }
  set connected 0
  foreach iterm [$tie getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { incr connected }
  }
  if {!$connected} { odb::dbInst_destroy $tie }

  lassign [scan_center [$block findBTerm "scan_out\[$bit\]"]] pin_x pin_y
  set wire [expr {($wire + abs($pin_x - $last_x) + abs($pin_y - $last_y)) / double($dbu)}]
  set wire_total [expr {$wire_total + $wire}]
  lappend report [list "scan_in\[$bit\]" [llength $order] $lockups [format %.0f $wire] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# Scan enable tree: a buffer for every 32 registers along the chains and one
# for every 8 of those. Left to repair_design, the 3,400 loads of a lane
# became a string of nine buffers, 8.5 ns deep.
set sinks {}
foreach order $chains {
  foreach item $order {
    lappend sinks [list [[lindex $item 0] findITerm SCE] [lindex $item 1] [lindex $item 2]]
  }
}
set tree_buffers 0
foreach {size cell} {32 sky130_fd_sc_hd__buf_4 8 sky130_fd_sc_hd__buf_8} {
  set master [$db findMaster $cell]
  set parents {}
  for {set start 0} {$start < [llength $sinks]} {incr start $size} {
    set group [lrange $sinks $start [expr {$start + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$tree_buffers"]
    set net [odb::dbNet_create $block "scan_enable_$tree_buffers"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list [$buffer findITerm A] $x $y]
    incr tree_buffers
  }
  set sinks $parents
}
foreach item $sinks {
  [lindex $item 0] connect $scan_en_net
}

# Chain table
puts [format "%-13s %7s %8s %9s  %s" chain length lockups "wire um" "first / last register"]
foreach row $report {
  lassign $row name length lockups wire first last
  puts [format "%-13s %7d %8d %9s  %s" $name $length $lockups $wire $first]
  puts [format "%-13s %7s %8s %9s  %s" "" "" "" "" $last]
}
set counts [lmap row $report {lindex $row 1}]
utl::info FLW 925 "[llength $chains] scan chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] registers, [format %.0f $wire_total] um from pin to pin, $tree_buffers scan enable buffers."

# Every scan register stitched
set floating 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::warn FLW 926 "[$inst getName]/$pin is not connected."
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 927 "$floating scan pins are left unconnected."
}
