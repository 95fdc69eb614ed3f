# Flat setup and hold of binner, with each lane copy read as its own gates
# sta -no_init -no_splash -exit scripts/flat_timing.tcl  (settings: FLAT_* environment variables)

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

proc corner_path {pattern corner} {
  return [string map [list "{corner}" $corner] $pattern]
}

set top_results build/binner/results/sky130hd/binner/base
set lane_results build/lane/results/sky130hd/lane/base
set work [setting FLAT_WORK build/flat_timing]
set script [info script]
source [file join [file dirname $script] spef_join.tcl]
set cell_libs [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [setting FLAT_SRAM_LIBS {build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib}]
set lanes [setting FLAT_LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set physical_cells {^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap)_\d+$}

switch [setting FLAT_ROLE driver] {
  prepare {
    # Netlist and placement estimate of one level, in openroad
    set corner ss_100C_1v60
    read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
    foreach path $sram_libs {
      read_liberty $path
    }
    read_liberty build/lane/views/lane_$corner.lib
    read_db $::env(FLAT_DB)
    source [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_OUT).spef

    # Taps and fill have no timing view
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[regexp $physical_cells [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $::env(FLAT_OUT).v

    # Pins on the clock port's net: thousands before the tree, a few after
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    set channel [open $::env(FLAT_OUT).clock w]
    puts $channel [llength [$net getITerms]]
    close $channel
    exit 0
  }

  session {
    # One mode at one corner, in sta
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
    foreach path $sram_libs {
      read_liberty $path
    }
    read_verilog $::env(FLAT_LANE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design binner

    # Each copy must be the lane's gates, not a black box
    foreach lane $lanes {
      set cell [get_cells -quiet $lane]
      if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        give_up "$lane is not the lane's netlist (missing or a black box)"
      }
    }
    set leaf_cells [get_cells -hierarchical -filter "is_hierarchical==0" *]
    set references {}
    foreach cell $leaf_cells {
      dict set references [get_property $cell ref_name] 1
    }
    set unknown {}
    foreach reference [dict keys $references] {
      if {![regexp $physical_cells $reference] && ![llength [get_lib_cells -quiet */$reference]]} {
        lappend unknown $reference
      }
    }
    if {[llength $unknown]} {
      give_up "cells without a timing view: $unknown"
    }

    spef_join::read_lane_spef $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $lanes

    # A driver without parasitics counts only when its net has a load: the
    # SRAMs' port 0 read data, which nothing reads, leaves 256 such nets
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set unannotated 0
    set unconnected 0
    foreach line [split $text "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "NULL" && [$pin net] ne "NULL"} {
        foreach other [get_pins -quiet -of_objects [$pin net]] {
          if {$other ne $pin && [get_property $other direction] in {input inout}} { incr loads }
        }
        incr loads [llength [get_ports -quiet -of_objects [$pin net]]]
      }
      if {$loads == 0} {
        incr unconnected
      } else {
        incr unannotated
        if {$unannotated <= 5} { puts "unannotated: $name" }
      }
    }

    # Constraints after the parasitics, so that port budgets see the loaded tree
    unset -nocomplain ::env(SDC_TEST_PINS)
    set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
    read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    spef_join::check

    set report $work/${mode}_$corner
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report.hold.rpt
    check_setup -verbose > $report.check_setup.rpt

    set channel [open $report.figures w]
    puts $channel "cells [llength $leaf_cells]"
    puts $channel "unannotated $unannotated"
    puts $channel "unconnected $unconnected"
    foreach {side label} {max setup min hold} {
      puts $channel "${label}_wns [sta::worst_slack -$side]"
      puts $channel "${label}_tns [sta::total_negative_slack -$side]"
      set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
      if {$path ne ""} {
        puts $channel "${label}_path [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      }
    }
    close $channel

    # Hold misses by endpoint, for the top's hold ECO
    set channel [open $report.hold_endpoints w]
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      puts $channel "[get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]"
    }
    close $channel
    exit 0
  }

  driver {}
  default {
    give_up "unknown FLAT_ROLE [setting FLAT_ROLE {}]"
  }
}

set modes [setting FLAT_MODES {func shift bist}]
set corners [setting FLAT_CORNERS {ss_100C_1v60 ff_n40C_1v95}]
set setup_corners [setting FLAT_SETUP_CORNERS ss_100C_1v60]
set sdc_dir [setting FLAT_SDC_DIR sdc/binner]
set jobs [setting FLAT_JOBS 2]
set source [setting FLAT_SOURCE auto]
set started [clock seconds]
file mkdir $work

foreach tool {sta openroad} {
  if {[auto_execok $tool] eq ""} {
    give_up "$tool is not on PATH"
  }
}
foreach path [concat $sram_libs [lmap corner $corners {string cat $cell_libs/sky130_fd_sc_hd__$corner.lib}] \
                     [lmap mode $modes {string cat $sdc_dir/$mode.sdc}]] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# Routed netlists and parasitics, or placement estimates until they exist
set final [dict create \
  top_netlist [setting FLAT_TOP_NETLIST $top_results/6_final.v] \
  lane_netlist [setting FLAT_LANE_NETLIST $lane_results/6_final.v] \
  top_spef [setting FLAT_TOP_SPEF $top_results/6_final.spef] \
  lane_spef [setting FLAT_LANE_SPEF $lane_results/6_final.spef]]
set missing {}
dict for {key pattern} $final {
  foreach corner $corners {
    set path [corner_path $pattern $corner]
    if {![file readable $path]} { lappend missing $path }
  }
}
set missing [lsort -unique $missing]
if {$source eq "auto"} {
  set source [expr {[llength $missing] ? "estimate" : "final"}]
}

if {$source eq "final"} {
  if {[llength $missing]} {
    give_up "routed data missing: $missing"
  }
  set inputs $final
  set clocks [setting FLAT_CLOCKS propagated]
  puts "Parasitics: extracted, from [dict get $final top_spef] and [dict get $final lane_spef]"
} elseif {$source eq "estimate"} {
  set databases [dict create \
    top [setting FLAT_TOP_DB $top_results/3_place.odb] \
    lane [setting FLAT_LANE_DB $lane_results/5_1_grt.odb]]
  set preparing {}
  dict for {level database} $databases {
    if {![file readable $database]} {
      give_up "cannot read $database"
    }
    set env(FLAT_ROLE) prepare
    set env(FLAT_DB) $database
    set env(FLAT_OUT) $work/$level
    file delete $work/$level.v $work/$level.spef $work/$level.clock
    dict set preparing $level [open "|openroad -threads 1 -exit -no_init -no_splash $script >& $work/prepare_$level.log" w]
  }
  dict for {level channel} $preparing {
    if {[catch {close $channel}] || ![file exists $work/$level.clock]} {
      give_up "preparing the $level estimate failed, see $work/prepare_$level.log"
    }
  }
  set inputs [dict create top_netlist $work/top.v lane_netlist $work/lane.v top_spef $work/top.spef lane_spef $work/lane.spef]

  # Before the top's tree is built its clock port drives every register, and
  # a propagated clock would time that one net rather than the design
  set channel [open $work/top.clock]
  set clock_pins [string trim [read $channel]]
  close $channel
  set clocks [setting FLAT_CLOCKS [expr {$clock_pins > 100 ? "ideal" : "propagated"}]]
  puts "Parasitics: placement estimates (estimate_parasitics -placement), from [dict get $databases top] and [dict get $databases lane]"
  puts "The top's clk port drives $clock_pins pins"
} else {
  give_up "FLAT_SOURCE must be auto, final or estimate, not $source"
}
puts "Clocks: $clocks"
puts [format "Preparation: %d s" [expr {[clock seconds] - $started}]]

# One session for each mode and corner, FLAT_JOBS at a time
set env(FLAT_ROLE) session
set env(FLAT_CLOCKS) $clocks
set env(FLAT_SDC_DIR) $sdc_dir
set sessions {}
foreach corner $corners {
  foreach mode $modes {
    lappend sessions [list $mode $corner]
  }
}
set failed {}
for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
  set running {}
  foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
    lassign $session mode corner
    set env(FLAT_MODE) $mode
    set env(FLAT_CORNER) $corner
    dict for {key pattern} $inputs {
      set env(FLAT_[string toupper $key]) [corner_path $pattern $corner]
    }
    file delete $work/${mode}_$corner.figures
    dict set running $session [list [open "|sta -threads 1 -no_init -no_splash -exit $script >& $work/${mode}_$corner.log" w] [clock seconds]]
  }
  dict for {session entry} $running {
    lassign $entry channel begun
    lassign $session mode corner
    if {[catch {close $channel}]} {
      lappend failed "$mode $corner"
    }
    dict set elapsed $session [expr {[clock seconds] - $begun}]
  }
}

# Warnings are shown, and one from a constraint file leaves the mode undecided
foreach session $sessions {
  lassign $session mode corner
  set channel [open $work/${mode}_$corner.log]
  set log [read $channel]
  close $channel
  foreach line [split $log "\n"] {
    if {[regexp {^(Warning|Error|ERROR)} $line]} {
      puts "$mode $corner: $line"
    }
    if {[regexp {^(Warning.*\.sdc\M|Error|ERROR)} $line] && "$mode $corner" ni $failed} {
      lappend failed "$mode $corner"
    }
  }
}

proc read_figures {path} {
  set figures {}
  if {[file readable $path]} {
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {[regexp {^(\S+) (.*)$} $line -> key value]} {
        dict set figures $key $value
      }
    }
    close $channel
  }
  return $figures
}

# Table
set misses 0
set undecided 0
puts ""
puts [format "%-6s %-13s %10s %10s %10s %10s %6s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" time result]
foreach session $sessions {
  lassign $session mode corner
  set figures [read_figures $work/${mode}_$corner.figures]
  set result {}
  set complete 1
  foreach key {cells setup_wns setup_tns hold_wns hold_tns unannotated unconnected} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      set complete 0
    }
  }
  if {!$complete || "$mode $corner" in $failed} {
    incr undecided
    puts [format "%-6s %-13s %10s %10s %10s %10s %5ds  %s" $mode $corner - - - - [dict get $elapsed $session] "cannot run, see $work/${mode}_$corner.log"]
    continue
  }
  set setup_wns [dict get $figures setup_wns]
  set hold_wns [dict get $figures hold_wns]
  if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
    lappend result "no timed path"
    incr undecided
  }
  if {[dict get $figures unannotated] > 0} {
    lappend result "[dict get $figures unannotated] nets without parasitics"
    incr undecided
  }
  if {$corner in $setup_corners} {
    set setup_text [format "%10.3f %10.3f" $setup_wns [dict get $figures setup_tns]]
    if {$setup_wns < 0} {
      lappend result "setup miss"
      incr misses
    }
  } else {
    set setup_text [format "%10s %10s" "([format %.3f $setup_wns])" "not judged"]
  }
  if {$hold_wns < 0} {
    lappend result "hold miss"
    incr misses
  }
  if {![llength $result]} {
    set result met
  }
  puts [format "%-6s %-13s %s %10.3f %10.3f %5ds  %s" $mode $corner $setup_text $hold_wns [dict get $figures hold_tns] \
    [dict get $elapsed $session] [join $result ", "]]
  if {$mode eq [lindex $modes 0] && $corner eq [lindex $corners 0]} {
    puts [format "       %d leaf cells, %d unconnected drivers without parasitics" [dict get $figures cells] [dict get $figures unconnected]]
  }
}

# Worst paths
puts ""
foreach session $sessions {
  lassign $session mode corner
  set figures [read_figures $work/${mode}_$corner.figures]
  foreach check {setup hold} {
    if {$check eq "setup" && $corner ni $setup_corners} continue
    if {[dict exists $figures ${check}_path]} {
      puts [format "worst %-5s %-5s %-13s %8.3f  %s" $check $mode $corner [dict get $figures ${check}_wns] [dict get $figures ${check}_path]]
    }
  }
}
puts ""
puts "Paths: $work/MODE_CORNER.setup.rpt and .hold.rpt"
puts [format "Elapsed: %d s with %d sessions at a time" [expr {[clock seconds] - $started}] $jobs]

if {$undecided} {
  puts "flat_timing: $undecided session(s) undecided, so nothing is judged"
  exit 2
}
if {$misses} {
  puts "flat_timing: $misses miss(es) in flat timing ($source parasitics)"
  exit 1
}
puts "flat_timing: setup and hold met in every mode and corner ($source parasitics)"
exit 0
