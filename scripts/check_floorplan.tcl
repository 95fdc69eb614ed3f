# Floorplan and scan targets of a placed level, held against its database and flow settings
# CHECK_LEVEL=lane CHECK_DB=3_place.odb [CHECK_SETTINGS="common.mk config.mk"] openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0
set notes {}

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "PASS  $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc give_up {message} {
  puts "ERROR $message"
  exit 2
}

# Inputs
foreach name {CHECK_LEVEL CHECK_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {lane binner}} {
  give_up "unknown level $level"
}
set settings_files [list flow/common.mk flow/$level/config.mk]
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  set settings_files $::env(CHECK_SETTINGS)
}

# Flow settings: the last 'export NAME = value' of each name wins
set settings {}
foreach path $settings_files {
  if {[catch {open $path} channel]} {
    give_up "cannot read $path"
  }
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    give_up "the flow settings do not set $name"
  }
  return [dict get $settings $name]
}

# Scan chain counts of the RTL
if {[catch {open rtl/binner_pkg.sv} channel]} {
  give_up "cannot read rtl/binner_pkg.sv"
}
set package [read $channel]
close $channel
foreach name {LANE_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if {![regexp "$name\\s*=\\s*(\\d+)" $package -> count]} {
    give_up "rtl/binner_pkg.sv does not give $name"
  }
  set rtl($name) $count
}

if {![file readable $::env(CHECK_DB)]} {
  give_up "cannot read $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(CHECK_DB) holds no design"
}
if {[$block getName] ne $level} {
  give_up "$::env(CHECK_DB) holds [$block getName], not $level"
}
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $level in $::env(CHECK_DB)"

# Outline: the die and core the settings ask for
set die_wanted [setting DIE_AREA]
set die_found [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set same 1
foreach wanted $die_wanted found $die_found {
  if {abs($wanted - $found) > 0.005} { set same 0 }
}
expect {$same} "die is $die_found um, settings ask $die_wanted"
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Pins: side and position of each signal pin
set pins {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  set name [$term getName]
  if {[$term getFirstPinPlacementStatus] eq "NONE" || [$term getFirstPinPlacementStatus] eq "UNPLACED"} {
    fail "pin $name is not placed"
    continue
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  dict set pins $name [list $side [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Pins on the side, in the given order from the west, buses least significant bit first
proc bus_bits {patterns} {
  global pins
  set names {}
  foreach pattern $patterns {
    set bits {}
    dict for {name place} $pins {
      if {$name eq $pattern} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      fail "no pin $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc check_side {label side patterns ordered} {
  global pins
  set names [bus_bits $patterns]
  set wrong {}
  foreach name $names {
    if {[lindex [dict get $pins $name] 0] ne $side} {
      lappend wrong "$name ([lindex [dict get $pins $name] 0])"
    }
  }
  expect {![llength $wrong]} "[llength $names] $label pins on the $side edge[expr {[llength $wrong] ? ": not [lrange $wrong 0 4]" : ""}]"
  if {!$ordered} return
  set previous -1
  set out_of_order {}
  foreach name $names {
    set x [lindex [dict get $pins $name] 1]
    if {$x <= $previous} { lappend out_of_order $name }
    set previous $x
  }
  expect {![llength $out_of_order]} "$label pins in order from the west[expr {[llength $out_of_order] ? ": not at [lrange $out_of_order 0 4]" : ""}]"
}

proc check_all_placed_on {sides} {
  global pins
  set stray {}
  dict for {name place} $pins {
    if {[lindex $place 0] ni $sides} { lappend stray "$name ([lindex $place 0])" }
  }
  expect {![llength $stray]} "every signal pin on the [join $sides { or }] edge[expr {[llength $stray] ? ": not [lrange $stray 0 4]" : ""}]"
}

# Routing layers: settings, pins and every wire
set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
set allowed_top [expr {$level eq "lane" ? "met4" : "met5"}]
expect {$min_layer eq "met1" && $max_layer eq $allowed_top} "routing layers $min_layer to $max_layer, allowed met1 to $allowed_top"
set top_level [[$tech findLayer $allowed_top] getRoutingLevel]
set above {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { lappend above "pin [$term getName] on [$layer getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { set layer [[$box getBlockVia] getTopLayer] }
      if {[$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] grid on [$layer getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] on [$layer getName]" }
    }
  }
}
expect {![llength $above]} "nothing above $allowed_top[expr {[llength $above] ? ": [lrange [lsort -unique $above] 0 4]" : ""}]"

# Scan: every flip-flop is a scan cell, and the chain counts agree with the RTL
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(s?e?s?df\w*)_\d+$} $master -> kind]} {
    if {[string match s* $kind]} {
      incr scan_flops
    } else {
      lappend plain [$inst getName]
    }
  }
}
expect {![llength $plain] && $scan_flops > 0} "$scan_flops scan flip-flops, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"
set chains [setting SCAN_CHAINS]
set rtl_chains [expr {$level eq "lane" ? $rtl(LANE_SCAN_CHAINS) : $rtl(TOP_SCAN_CHAINS)}]
expect {$chains == $rtl_chains} "$chains scan chains in the settings, $rtl_chains in the RTL"
set total [expr {4 * $rtl(LANE_SCAN_CHAINS) + $rtl(TOP_SCAN_CHAINS)}]
expect {$total <= 32} "$total chains for the tester, at most 32"

# Chain balance, once the chains are stitched: follow each from its scan input
set lengths {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$term getName]]} continue
  set length 0
  set net [$term getNet]
  set visited {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && ![dict exists $visited [[$iterm getInst] getName]]} {
        set inst [$iterm getInst]
        dict set visited [$inst getName] 1
        incr length
        set next [[$inst findITerm Q] getNet]
        break
      }
    }
    set net $next
  }
  if {$length} { lappend lengths $length }
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  expect {[llength $lengths] == $chains && $shortest >= 0.9 * $longest} "[llength $lengths] chains of $shortest to $longest flip-flops, within 10%"
} else {
  lappend notes "the scan chains are not stitched yet, so their balance is not judged"
}

if {$level eq "lane"} {
  # Utilization: placed cells and taps over the core, 50% within 5 points.
  # Scan, taps and placement repair move it by several points between
  # synthesis and routing, so a tighter band would only track the flow.
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  expect {abs($utilization - 50.0) <= 5.0} [format "utilization %.1f%%, target 50%% within 5 points" $utilization]

  # Pins: the bank interface faces the bank on the north edge, clock, reset
  # and scan leave on the south edge
  check_side interface north {cmd_valid cmd_ready cmd_data
    link_grant_valid link_grant_addr link_exhausted link_valid link_addr link_data link_done
    state_write state_write_addr state_write_data state_read state_read_addr
    state_read_data record_valid record_data record_almost_full status_busy status_frame status_push_error status_pop_error status_pool_error} 1
  check_side "clock, reset and scan" south {clk rst_n lane_index test_mode scan_en scan_in scan_out} 0
  check_all_placed_on {north south}

  # Supply pins on met4, where the top joins them
  set supply_layers {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
  expect {[lsort -unique $supply_layers] eq "met4"} "supply pins on [lsort -unique $supply_layers], wanted met4"
} else {
  # Outline: twice as wide as tall
  set aspect [expr {double([$die dx]) / [$die dy]}]
  expect {abs($aspect - 2.0) <= 0.002} [format "die aspect %.3f, target 2" $aspect]

  # Macros by role
  proc macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
      fail "[llength $found] macros match $pattern, expected one"
      return NULL
    }
    return [lindex $found 0]
  }
  set lanes {}
  set banks {}
  for {set index 0} {$index < 4} {incr index} {
    lappend lanes [macro u_lane$index]
    lappend banks [macro bank$index/*u_sram]
  }
  set north_row [list [macro pool0/*u_sram] [macro store0/*u_sram] [macro store1/*u_sram] [macro pool1/*u_sram]]
  if {"NULL" in [concat $lanes $banks $north_row]} {
    give_up "macros missing, the rest of the floorplan cannot be judged"
  }

  # Lane row: same orientation and height, west to east, channels of at most 40 um
  set orientations [lsort -unique [lmap lane $lanes {$lane getOrient}]]
  set bottoms [lsort -unique [lmap lane $lanes {[$lane getBBox] yMin}]]
  expect {[llength $orientations] == 1 && [llength $bottoms] == 1} "lanes in one row, orientation $orientations"
  for {set index 0} {$index < 3} {incr index} {
    set channel [um [expr {[[[lindex $lanes [expr {$index + 1}]] getBBox] xMin] - [[[lindex $lanes $index] getBBox] xMax]}]]
    expect {$channel > 0 && $channel <= 40.0} [format "channel u_lane%d to u_lane%d %.2f um, at most 40" $index [expr {$index + 1}] $channel]
  }

  # Bank row: each bank N, centred above its lane
  for {set index 0} {$index < 4} {incr index} {
    set bank [lindex $banks $index]
    set lane_box [[lindex $lanes $index] getBBox]
    set bank_box [$bank getBBox]
    set offset [um [expr {([$bank_box xMin] + [$bank_box xMax] - [$lane_box xMin] - [$lane_box xMax]) / 2}]]
    expect {[$bank getOrient] eq "R0"} "[$bank getName] orientation [$bank getOrient], wanted R0 (N)"
    expect {abs($offset) <= 0.5 && [$bank_box yMin] > [$lane_box yMax]} [format "%s above u_lane%d, centres %.2f um apart" [$bank getName] $index $offset]
  }

  # North row: pool0, store0, store1, pool1 from the west, stores FS and pools N,
  # with the widest gap between the stores
  set wanted {R0 MX MX R0}
  foreach inst $north_row orient $wanted {
    expect {[$inst getOrient] eq $orient} "[$inst getName] orientation [$inst getOrient], wanted $orient ([expr {$orient eq "MX" ? "FS" : "N"}])"
  }
  set gaps {}
  for {set index 0} {$index < 3} {incr index} {
    lappend gaps [um [expr {[[[lindex $north_row [expr {$index + 1}]] getBBox] xMin] - [[[lindex $north_row $index] getBBox] xMax]}]]
  }
  set bottoms [lsort -unique [lmap inst $north_row {[$inst getBBox] yMin}]]
  expect {[llength $bottoms] == 1 && [tcl::mathfunc::min {*}$gaps] > 0 && [lindex $gaps 1] > [lindex $gaps 0] && [lindex $gaps 1] > [lindex $gaps 2]} "north row in order with gaps $gaps um, widest between the stores"
  expect {[lindex $bottoms 0] > [[[lindex $banks 0] getBBox] yMax]} "north row above the bank row"

  # Every macro on the manufacturing grid and flush with the placement rows
  set grid [$tech getManufacturingGrid]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set off_grid {}
  foreach inst [concat $lanes $banks $north_row] {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend off_grid [$inst getName]
    }
  }
  expect {![llength $off_grid]} "macros on the manufacturing grid and flush with rows[expr {[llength $off_grid] ? ": not $off_grid" : ""}]"

  # Keep-outs: no standard cell within 8 um of a macro
  set keep_out [ord::microns_to_dbu 8.0]
  set intruders {}
  foreach inst [concat $lanes $banks $north_row] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $keep_out}]
    set bottom [expr {[$box yMin] - $keep_out}]
    set right [expr {[$box xMax] + $keep_out}]
    set top [expr {[$box yMax] + $keep_out}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
        lappend intruders "[$cell getName] at [$inst getName]"
      }
    }
  }
  expect {![llength $intruders]} "no cell within 8 um of a macro[expr {[llength $intruders] ? ": [llength $intruders], such as [lrange $intruders 0 2]" : ""}]"

  # Pins: the hub's interfaces on the north edge in its order, the rest south
  check_side "hub, bin and pool" north {hub_valid hub_ready hub_data bin_valid bin_ready bin_data pool_read pool_ready pool_addr pool_data} 1
  check_side "APB, clock, reset and test" south {psel penable pwrite paddr pwdata prdata pready pslverr clk rst_n pclk presetn test_mode scan_en scan_in scan_out} 0
  check_all_placed_on {north south}
}

# Every cell's supply pins on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supplies
    }
  }
}
expect {$open_supplies == 0} "every supply pin on a supply net ($open_supplies not)"

# Macros placed inside the core and clear of each other
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  expect {[$inst isPlaced]} "$name is placed"
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"
  foreach {other other_box} $macro_boxes {
    set apart [expr {[$box xMax] <= [lindex $other_box 0] || [lindex $other_box 2] <= [$box xMin] ||
                     [$box yMax] <= [lindex $other_box 1] || [lindex $other_box 3] <= [$box yMin]}]
    if {!$apart} {
      fail "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Legal placement of the standard cells
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
} else {
  pass "check_placement is clean"
}

foreach note $notes {
  puts "NOTE  $note"
}
if {$failures} {
  puts "check_floorplan: $level misses $failures target(s)"
  exit 1
}
puts "check_floorplan: $level meets every target judged"
exit 0
