# Scan chains, lockup latches, unscanned cells and the pin table, traced in the routed databases
# TEST_OUT=dir [TEST_TOP_DB=top.odb TEST_LANE_DB=lane.odb] openroad -exit -no_init -no_splash scripts/test_description.tcl
#
# Exit status: 0 with every file written, 1 when a chain cannot be traced
# from its scan_in to its own scan_out, 2 when the script cannot run.

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "ERROR $message"
  exit 2
}

proc broken {message} {
  puts "FAIL  $message"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc is_buffer {master} {
  regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [$master getName]
}

# Names as the netlists give them, without the database's escapes
proc plain {name} {
  string map {\\ {}} $name
}

# Clock tree of a register: core (from the clk port) or apb (behind the test
# clock mux), through buffers and clock gates
proc clock_tree {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[$master findMTerm S] ne "NULL"} {
      return apb
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} [$master getName]]} {
      set net [[$source findITerm A] getNet]
    } else {
      return [plain [$source getName]]
    }
  }
  return ""
}

# Next scan element after a net, through buffers: a register's SCD, a lockup
# latch's D, a scan_out port or a hardened block's scan_in pin
proc next_elements {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list register $inst]
      } elseif {[regexp {__dlxtn_} [$master getName]] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[$master isBlock] && [string match {scan_in\[*} $pin]} {
        lappend found [list block $iterm]
      } elseif {[is_buffer $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return $found
}

# Elements from one scan_in port of a block to its scan_out port. Each
# element is {kind name tree}; a lane instance is followed through the lane's
# own chain from lane_chains.
proc trace {block port} {
  global lane_chains
  set label [$block getName]
  set net [[$block findBTerm $port] getNet]
  set elements {}
  set seen {}
  while {1} {
    set found [next_elements $net]
    if {[llength $found] != 1} {
      broken "$label: the chain from $port has [llength $found] next elements after [llength $elements] elements"
    }
    lassign [lindex $found 0] kind object
    switch $kind {
      port {
        return [list $elements $object]
      }
      register {
        if {[dict exists $seen $object]} {
          broken "$label: the chain from $port meets [plain [$object getName]] twice"
        }
        dict set seen $object 1
        lappend elements [list register [plain [$object getName]] [clock_tree $object CLK]]
        set net [[$object findITerm Q] getNet]
      }
      latch {
        lappend elements [list latch [plain [$object getName]] [clock_tree $object GATE_N]]
        set net [[$object findITerm Q] getNet]
      }
      block {
        set instance [plain [[$object getInst] getName]]
        set pin [[$object getMTerm] getName]
        if {![info exists lane_chains] || ![dict exists $lane_chains $pin]} {
          broken "$label: $instance/$pin starts no chain of the lane"
        }
        lassign [dict get $lane_chains $pin] inside out
        foreach element $inside {
          lassign $element element_kind name tree
          lappend elements [list $element_kind $instance/$name $tree]
        }
        set net [[[$object getInst] findITerm $out] getNet]
      }
    }
    if {$net eq "NULL"} {
      broken "$label: the chain from $port ends in a pin without a net"
    }
    if {[llength $elements] > 100000} {
      broken "$label: the chain from $port loops"
    }
  }
}

proc scan_in_bits {block} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend bits $bit }
  }
  return [lsort -integer $bits]
}

# Every chain of a block: dict bit -> {elements scan_out}
proc block_chains {block} {
  set chains {}
  foreach bit [scan_in_bits $block] {
    lassign [trace $block "scan_in\[$bit\]"] elements out
    if {$out ne "scan_out\[$bit\]"} {
      broken "[$block getName]: the chain from scan_in\[$bit\] leaves on $out"
    }
    dict set chains $bit [list $elements $out]
  }
  if {![dict size $chains]} {
    broken "[$block getName] has no scan_in port"
  }
  return $chains
}

proc registers_of {elements} {
  lsearch -all -inline -index 0 $elements register
}

proc open_output {name} {
  global out header
  set channel [open $out/$name w]
  puts $channel "# Generated by scripts/test_description.tcl from $header; do not edit"
  return $channel
}

# Inputs
set out [setting TEST_OUT ""]
if {$out eq ""} {
  give_up "TEST_OUT is not set"
}
set top_db [setting TEST_TOP_DB $root/build/binner/results/sky130hd/binner/eco/6_final.odb]
set lane_db_path [setting TEST_LANE_DB $root/build/lane/results/sky130hd/lane/base/6_final.odb]
foreach path [list $top_db $lane_db_path] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
file mkdir $out
if {[catch {exec git -C $root rev-parse --short HEAD} commit]} {
  set commit unknown
}
set header "the routed binner ([file tail $top_db]) and lane ([file tail $lane_db_path]), commit $commit"

if {[catch {read_db $top_db} message]} {
  give_up "read_db $top_db: $message"
}
set top [ord::get_db_block]
set lane_db [odb::dbDatabase_create]
if {[catch {odb::read_db $lane_db $lane_db_path} message]} {
  give_up "read_db $lane_db_path: $message"
}
set lane [[$lane_db getChip] getBlock]
if {[$lane getName] ne "lane" || [$top getName] ne "binner"} {
  give_up "expected the binner and the lane, found [$top getName] and [$lane getName]"
}

# Lane chains, at the lane's own pins
set own [block_chains $lane]
set lane_chains {}
dict for {bit chain} $own {
  lassign $chain elements port
  dict set lane_chains "scan_in\[$bit\]" [list $elements $port]
}

# Chains at the top's pins, through the lane instances
set chains [block_chains $top]

# Who owns each top chain: a lane instance's chain or the top's own
set owners {}
dict for {bit chain} $chains {
  set names [lmap element [lindex $chain 0] {lindex $element 1}]
  set owner binner
  if {[regexp {^(u_lane\d+)/} [lindex $names 0] -> instance] &&
      [llength [lsearch -all -not -glob $names $instance/*]] == 0} {
    set owner $instance
  }
  dict set owners $bit $owner
}

# Chain table
set channel [open_output scan_chains.csv]
puts $channel "scan_in,scan_out,owner,registers,lockup_latches,first_register,last_register"
foreach {label table prefix} [list binner $chains "" lane $own lane:] {
  dict for {bit chain} $table {
    lassign $chain elements port
    set registers [registers_of $elements]
    set owner [expr {$label eq "lane" ? "lane" : [dict get $owners $bit]}]
    puts $channel [join [list "${prefix}scan_in\[$bit\]" "${prefix}$port" $owner [llength $registers] \
      [llength [lsearch -all -index 0 $elements latch]] [lindex $registers 0 1] [lindex $registers end 1]] ,]
  }
}
close $channel

# Synchronizer first stages: on the chains, never at either end. A reset
# synchronizer's first stage takes a constant and counts too.
set first_stages {}
foreach inst [$top getInsts] {
  set module [$inst getModule]
  if {$module eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {![regexp {^(reset_)?synchronizer\M} [$module getName]]} continue
  set net [[$inst findITerm D] getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [[$driver getInst] getModule] ne $module || [[[$driver getInst] getMaster] findMTerm SCD] eq "NULL"} {
    lappend first_stages [plain [$inst getName]]
  }
}

# Ordered lists: position 1 takes scan_in, the last position drives scan_out
foreach {label table} [list binner $chains lane $own] {
  set channel [open_output scan_order_$label.txt]
  puts $channel "# scan_in position kind instance clock_tree note"
  dict for {bit chain} $table {
    lassign $chain elements port
    set position 0
    foreach element $elements {
      lassign $element kind name tree
      if {$kind eq "register"} { incr position }
      set note [expr {$name in $first_stages ? "synchronizer_first_stage" : "-"}]
      puts $channel "$bit [expr {$kind eq "register" ? $position : "-"}] $kind $name $tree $note"
    }
  }
  close $channel
}

# Lockup latches with their neighbours
set channel [open_output scan_lockups.csv]
puts $channel "scan_in,latch,gate_tree,after_register,after_tree,before_register,before_tree,x_um,y_um"
set dbu [$top getDbUnitsPerMicron]
set lockups 0
dict for {bit chain} $chains {
  set elements [lindex $chain 0]
  for {set index 0} {$index < [llength $elements]} {incr index} {
    lassign [lindex $elements $index] kind name tree
    if {$kind ne "latch"} continue
    lassign [lindex $elements [expr {$index - 1}]] - after after_tree
    lassign [lindex $elements [expr {$index + 1}]] - before before_tree
    set box [[$top findInst $name] getBBox]
    puts $channel [join [list "scan_in\[$bit\]" $name $tree $after $after_tree $before $before_tree \
      [format %.2f [expr {double([$box xMin]) / $dbu}]] [format %.2f [expr {double([$box yMin]) / $dbu}]]] ,]
    incr lockups
  }
}
close $channel

# Sequential cells and macros off the chains
set channel [open_output scan_excluded.csv]
puts $channel "level,kind,cell,count,instances"
foreach block [list $top $lane] {
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      if {$cell ne "lane"} { dict lappend groups [list macro $cell] [plain [$inst getName]] }
    } elseif {[$master findMTerm SCD] ne "NULL"} {
      continue
    } elseif {[regexp {__dlxtn_} $cell]} {
      dict lappend groups [list lockup_latch $cell] [plain [$inst getName]]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      dict lappend groups [list clock_gate $cell] [plain [$inst getName]]
    } elseif {[regexp {__(e?df|dl|sdl|dlclkp)[a-z]*_\d+$} $cell]} {
      dict lappend groups [list flip_flop_or_latch $cell] [plain [$inst getName]]
    }
  }
  dict for {key instances} $groups {
    lassign $key kind cell
    puts $channel [join [list [$block getName] $kind $cell [llength $instances] [join [lsort $instances] " "]] ,]
  }
}
close $channel

# Registers that capture an SRAM output, which ATPG sees as unknown unless
# it models the macro: forward from each macro output through logic
set channel [open_output scan_macro_captures.csv]
puts $channel "macro,registers,instances"
set captures 0
set macros {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "lane"} {
    dict set macros [plain [$inst getName]] $inst
  }
}
foreach name [lsort [dict keys $macros]] {
  set inst [dict get $macros $name]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  set visited {}
  set registers {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} continue
      if {[$master findMTerm SCD] ne "NULL"} {
        dict set registers [plain [$sink getName]] 1
        continue
      }
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  puts $channel [join [list $name [dict size $registers] [join [lsort [dict keys $registers]] " "]] ,]
  incr captures [dict size $registers]
}
close $channel

# Signal pins of the top, west to east along each edge
set channel [open_output pins.csv]
puts $channel "pin,direction,edge,layer,x_um,y_um"
set die [$top getDieArea]
set pins {}
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} continue
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [expr {$y > ([$die yMax] / 2.0 / $dbu) ? "north" : "south"}]
  if {[$box xMin] <= [$die xMin]} { set edge west }
  if {[$box xMax] >= [$die xMax]} { set edge east }
  lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $edge $layer $x $y]
}
foreach pin [lsort -real -index 4 [lsort -index 2 $pins]] {
  lassign $pin name direction edge layer x y
  puts $channel [join [list $name $direction $edge $layer [format %.3f $x] [format %.3f $y]] ,]
}
close $channel

# Supply pins, one shape a line
set channel [open_output supply_pins.csv]
puts $channel "pin,layer,x_min_um,y_min_um,x_max_um,y_max_um"
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]]
    }
  }
  foreach shape [lsort -real -index 2 $shapes] {
    puts $channel [join [list [$bterm getName] {*}$shape] ,]
  }
}
close $channel

# Summary
set lengths [lmap {bit chain} $chains {llength [registers_of [lindex $chain 0]]}]
puts [format "%d chains at the top's pins, %d to %d registers; %d lockup latches; %d synchronizer first stages on the chains" \
  [dict size $chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups [llength $first_stages]]
foreach name $first_stages {
  puts "first stage: $name"
}
dict for {bit chain} $own {
  puts "lane scan_in\[$bit\]: [llength [registers_of [lindex $chain 0]]] registers"
}
puts "$captures registers capture an SRAM output"
puts "Files in $out: scan_chains.csv, scan_order_binner.txt, scan_order_lane.txt, scan_lockups.csv, scan_excluded.csv, scan_macro_captures.csv, pins.csv, supply_pins.csv"
exit 0
